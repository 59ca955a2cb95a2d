Layout pictures
===============

The layout pictures show the floorplan of each level. Every standard cell
is filled in the colour of its unit. SRAMs are filled in blue and the
channel partitions at the top in dark magenta. Routing, power straps,
filler and tap cells are hidden, and the pins are drawn at the die edge.
A white diamond marks the middle of each spare cell group.

Registers keep their hierarchical names through synthesis, so they are
placed in a unit by name. Most other cells are renamed, and each of
them is given the unit held by most of the cells it shares a net with.
Nets of more than 24 pins are not followed. A cell with no such
neighbour keeps its grey outline. The patterns of a table are tried
from the top down, so a later and wider pattern takes only the rest.

``dei_chan``
------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Colour
     - Unit
     - Instances
   * - green
     - interpolator
     - ``u_engine.u_interp.*``
   * - orange
     - window fetch
     - ``u_engine.u_fetch.*``
   * - cyan
     - previous-field SAD
     - ``u_engine.u_prev_*``, ``u_engine.g_prev_bank*``
   * - teal
     - back-field SAD
     - ``u_engine.u_back_*``, ``u_engine.u_back.*``
   * - red
     - pass control
     - ``u_engine.u_pass.*``
   * - pink
     - field control, decision
     - ``u_engine.*``
   * - yellow
     - input FIFO
     - ``u_transport.u_input_fifo.*``
   * - magenta
     - parked buffer
     - ``u_transport.u_parked_buffer.*``
   * - dark green
     - line assembly
     - ``u_transport.u_line_assembly.*``
   * - dark magenta
     - lane FIFO, decode
     - ``u_transport.u_lane_*``, ``u_transport.u_*sync.*``
   * - brown
     - up and down stages
     - ``u_transport.u_up_stage.*``, ``u_transport.u_down_stage.*``

``dei_top``
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Colour
     - Unit
     - Instances
   * - green
     - registers
     - ``u_regs.*``
   * - orange
     - read buffer
     - ``u_read_buffer.*``
   * - cyan
     - vector store
     - ``u_vector_store.*``
   * - red
     - write path
     - ``u_write_path.*``
   * - olive
     - write buffer
     - ``u_write_buffer.*``
   * - yellow
     - read issue
     - ``u_read_issue.*``
   * - magenta
     - chain head
     - ``u_head.*``
   * - pink
     - APB port
     - ``u_apb_port.*``
