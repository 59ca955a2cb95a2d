# AREA ACCOUNT
# Cells, registers and standard-cell area unit by unit, in the synthesized
# and the finished netlist of each level, with the spare groups on a line
# of their own. The account reads the netlists that are there and never
# starts a stage, so a missing netlist fails it.
# Areas come from the typical Liberty (the same at every corner). The top
# is counted by its first level, since its second level is the entries of
# its generate loops.
.PHONY: area-account test-area-account

AREA_LIBS := $(LIB_typ:%=$(PLATFORM_DIR)/lib/%)
AREA_LIBS_dei_chan = $(AREA_LIBS)
AREA_LIBS_dei_top = $(AREA_LIBS) $(VIEWS)/dei_chan_typ.lib
AREA_LEVELS_dei_chan := 2
AREA_LEVELS_dei_top := 1
AREA_STAGES := synth final
area_netlist = build/$(1)/$(if $(filter final,$(2)),final/$(1),synth).v

area-account:
	@mkdir -p build/reports
	@$(foreach level,$(LEVELS),$(foreach stage,$(AREA_STAGES), \
		python3 scripts/area_account.py $(call area_netlist,$(level),$(stage)) \
			$(AREA_LIBS_$(level):%=--liberty %) --levels $(AREA_LEVELS_$(level)) \
			--out build/reports/area_account_$(level)_$(stage).txt > /dev/null && \
		sed -n '/^spare cells/p;/^standard cells/p;/^macros /p' build/reports/area_account_$(level)_$(stage).txt \
			| sed 's/^/$(level) $(stage): /' &&)) true

# The account must fail on a cell type that no library holds and on a line
# that is no netlist statement, and pass the same netlist without either.
# With a spare group's cells added, those go to their own line.
AREA_TEST_LIBS := $(PLATFORM_DIR)/lib/$(firstword $(LIB_typ))

test-area-account:
	@mkdir -p build/tests
	@python3 scripts/area_account.py tests/area_account/good.v --liberty $(AREA_TEST_LIBS) \
		> build/tests/area_account_good.log 2>&1 \
		|| { cat build/tests/area_account_good.log; echo "area account failed a good netlist"; exit 1; }
	@grep -q '^standard cells  *4  *1  *1 ' build/tests/area_account_good.log \
		|| { cat build/tests/area_account_good.log; echo "area account miscounted the good netlist"; exit 1; }
	@python3 scripts/area_account.py tests/area_account/spares.v --liberty $(AREA_TEST_LIBS) \
		> build/tests/area_account_spares.log 2>&1 \
		|| { cat build/tests/area_account_spares.log; echo "area account failed a netlist with spares"; exit 1; }
	@grep -q '^u_core.u_stage  *3  *1  *1 ' build/tests/area_account_spares.log \
		&& grep -q '^spare cells  *4  *1  *1 ' build/tests/area_account_spares.log \
		|| { cat build/tests/area_account_spares.log; echo "area account miscounted the spare cells"; exit 1; }
	@for case in unknown_cell bad_line; do \
		if python3 scripts/area_account.py tests/area_account/$$case.v --liberty $(AREA_TEST_LIBS) \
			> build/tests/area_account_$$case.log 2>&1; then \
			cat build/tests/area_account_$$case.log; echo "area account passed $$case.v"; exit 1; fi; \
		grep '^Error' build/tests/area_account_$$case.log || exit 1; \
	done
	@echo "area account failed on an unknown cell type and on an unparsed line, as expected"
