The RTL as synthesis reads it
=============================

The sign-off command's mutant check first runs every bench run on the
RTL as Yosys reads it (read_slang, proc, flatten), with no mutant on. On
commit fe33419 all twelve runs failed there, at pixel 3 of the first
frame line of every processed field (Y 00e against 2ee, C 000), while the
same runs passed on the RTL in the simulator.

We put the synthesis reading of one module at a time into the testbench
beside the RTL of the others. Only the interpolator differed (edges run:
frame pixel 3; the transport, decision, pass control, window fetch, field
control, SAD array, running minimum and minimum tree all passed). A
harness that ran both readings of the interpolator side by side and
compared their registers every cycle showed the cause:

- ``row_above[64*capture_index[1] +: 64] <= cur_rdata`` kept only word 0
  of the five, so the line above a pair lost its pixels 3 to 15;
- ``prev_words[192*int'(...) +: 192] <= prev_ordered`` kept only the
  lower 192 bits, so the gathered previous-field span lost its upper half.

Both writes now decode a constant index. With that change the mutant
check's reading passes eleven runs at both levels and fails the workload
only on the block slot, as the RTL does. Synthesis would have built the
same faults into the netlist, so the trial netlists of earlier commits
carry them.

Not done: a search for the same pattern beyond the indexed part-selects
on the left of an assignment with a signal index; the other part-selects
on the left use loop indices only.
