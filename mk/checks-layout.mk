.PHONY: trunk-layers padding reserved-tracks utilization clock-skew
.PHONY: check-trunk-layers-bad check-padding-bad check-reserved-tracks-bad check-reserved-tracks-abstract-bad
.PHONY: check-utilization-bad check-clock-skew-bad trunk-landing check-trunk-landing-bad check-trunk-layers-list-bad
.PHONY: spare-check check-spare-check-bad trunk-routing check-trunk-routing-bad
.PHONY: drc-windows check-drc-windows-bad drc-window-map check-drc-window-map-bad

LAYOUT_DB ?= $(BUILD)/final/icb.odb
LAYOUT_LEF ?= $(BUILD)/final/icb.lef
CLOCK_DB ?= $(BUILD)/final/icb.odb
SYNTH_NETLIST ?= $(BUILD)/synth/icb.v
CHECK_REPORTS ?= $(BUILD)/checks
CHECK_BAD ?= $(BUILD)/checks/bad
CHECK_OPENROAD = BUILD_DIR=$(BUILD) openroad -exit -no_init -threads $(THREADS)

# $(call layout_check,SCRIPT,DATABASE,ENVIRONMENT,REPORT,FOLDER): a check passes only on exit
# status 0 with its own PASS line, so a crash or a missing verdict fails. The old log is removed
# first, so that a crash before the log is written cannot show the last run's verdict.
define layout_check
mkdir -p $(5) && rm -f $(5)/$(4).log && \
CHECK_DB=$(2) REPORT_DIR=$(5) $(3) $(CHECK_OPENROAD) -log $(5)/$(4).log scripts/$(1).tcl > /dev/null; \
status=$$?; \
verdict=$$(grep -h '^$(1): ' $(5)/$(4).log | tail -n 1); \
echo "$${verdict:-$(1): FAIL no verdict, openroad exit status $$status}"; \
[ $$status -eq 0 ] && [ "$$verdict" = "$(1): PASS" ]
endef

# $(call bad_case,SCRIPT,CASE,DATABASE,ENVIRONMENT,REPORT): the case script plants one fault in
# a copy of the database, or in the abstract beside it, and names the lines that the report must
# then hold.
define bad_case
mkdir -p $(CHECK_BAD)
CHECK_DB=$(3) BAD_DB=$(CHECK_BAD)/$(2).odb BAD_LEF=$(CHECK_BAD)/$(2).lef BAD_EXPECT=$(CHECK_BAD)/$(2).expect \
  $(CHECK_OPENROAD) -log $(CHECK_BAD)/$(2)_plant.log tests/cases/$(2).tcl > /dev/null || { tail -n 20 $(CHECK_BAD)/$(2)_plant.log; exit 1; }
@grep -h '^planted: ' $(CHECK_BAD)/$(2)_plant.log
@! { $(call layout_check,$(1),$(CHECK_BAD)/$(2).odb,$(4),$(5),$(CHECK_BAD)/$(2)); }
@while read -r line; do \
  grep -qF -- "$$line" $(CHECK_BAD)/$(2)/$(5).rpt || { echo "check-$(1)-bad: report lacks '$$line'"; exit 1; }; \
done < $(CHECK_BAD)/$(2).expect
@echo "$(2): failed as expected, with the planted fault in $(CHECK_BAD)/$(2)/$(5).rpt"
endef

trunk-layers:
	@$(call layout_check,trunk_layers,$(LAYOUT_DB),,trunk_layers,$(CHECK_REPORTS))

# the landing count on the global-route stage's output, which that stage also runs
LANDING_DB ?= $(BUILD)/grt/icb.odb

trunk-landing:
	@$(call layout_check,trunk_landing,$(LANDING_DB),,trunk_landing,$(CHECK_REPORTS))

padding:
	@$(call layout_check,padding,$(LAYOUT_DB),,padding,$(CHECK_REPORTS))

reserved-tracks:
	@$(call layout_check,reserved_tracks,$(LAYOUT_DB),CHECK_LEF=$(LAYOUT_LEF),reserved_tracks,$(CHECK_REPORTS))

utilization:
	@$(call layout_check,utilization,$(LAYOUT_DB),NETLIST=$(SYNTH_NETLIST),utilization,$(CHECK_REPORTS))

spare-check:
	@$(call layout_check,spare_check,$(LAYOUT_DB),,spare_check,$(CHECK_REPORTS))

# the trunk stage's last pass left no router violation (the stage lists them and goes on)
TRUNK_DIR ?= $(BUILD)/trunk

trunk-routing:
	@python3 scripts/trunk_routing.py $(TRUNK_DIR) $(CHECK_REPORTS)

# one corner a session, both always run
clock-skew:
	@{ $(call layout_check,clock_skew,$(CLOCK_DB),CORNER=SS,clock_skew_SS,$(CHECK_REPORTS)); }; slow=$$?; \
	{ $(call layout_check,clock_skew,$(CLOCK_DB),CORNER=FF,clock_skew_FF,$(CHECK_REPORTS)); }; fast=$$?; \
	[ $$slow -eq 0 ] && [ $$fast -eq 0 ]

check-trunk-layers-bad:
	$(call bad_case,trunk_layers,trunk_layers_m4,$(LAYOUT_DB),,trunk_layers)

# the trunk stage's net list without the net from the clk port
check-trunk-layers-list-bad:
	$(call bad_case,trunk_layers,trunk_layers_list,$(LAYOUT_DB),TRUNK_LIST=$(CHECK_BAD)/trunk_layers_list.txt,trunk_layers)

check-trunk-landing-bad:
	$(call bad_case,trunk_landing,trunk_landing_strap,$(LANDING_DB),,trunk_landing)
	$(call bad_case,trunk_landing,trunk_landing_access,$(LANDING_DB),,trunk_landing)

check-padding-bad:
	$(call bad_case,padding,padding_neighbour,$(LAYOUT_DB),,padding)

check-reserved-tracks-bad:
	$(call bad_case,reserved_tracks,reserved_tracks_strap,$(LAYOUT_DB),CHECK_LEF=$(LAYOUT_LEF),reserved_tracks)

check-reserved-tracks-abstract-bad:
	$(call bad_case,reserved_tracks,reserved_tracks_bloated,$(LAYOUT_DB),CHECK_LEF=$(CHECK_BAD)/reserved_tracks_bloated.lef,reserved_tracks)

check-utilization-bad:
	$(call bad_case,utilization,utilization_outline,$(LAYOUT_DB),NETLIST=$(SYNTH_NETLIST),utilization)
	$(call bad_case,utilization,utilization_rows,$(LAYOUT_DB),NETLIST=$(SYNTH_NETLIST),utilization)

check-spare-check-bad:
	$(call bad_case,spare_check,spare_check_input,$(LAYOUT_DB),,spare_check)

check-clock-skew-bad:
	$(call bad_case,clock_skew,clock_skew_early,$(CLOCK_DB),CORNER=SS,clock_skew_SS)

# a last pass with one marker, and a report that holds more markers than its pass counted
check-trunk-routing-bad:
	@for case in trunk_routing_marker trunk_routing_count; do \
	  mkdir -p $(CHECK_BAD)/$$case; \
	  ! python3 scripts/trunk_routing.py tests/cases/$$case $(CHECK_BAD)/$$case > $(CHECK_BAD)/$$case/check.log 2>&1 \
	    || { cat $(CHECK_BAD)/$$case/check.log; echo "check-trunk-routing-bad: $$case passed"; exit 1; }; \
	  tail -n 1 $(CHECK_BAD)/$$case/check.log | grep -q '^trunk_routing: FAIL' \
	    || { cat $(CHECK_BAD)/$$case/check.log; echo "check-trunk-routing-bad: $$case gave no verdict"; exit 1; }; \
	  grep -qF 'Metal Spacing at (89.8800 41.1200) (89.9630 41.1520) on M6' $(CHECK_BAD)/$$case/check.log \
	    || { echo "check-trunk-routing-bad: $$case does not list its marker"; exit 1; }; \
	  echo "$$case: failed as expected: $$(tail -n 1 $(CHECK_BAD)/$$case/check.log)"; \
	done

DRC_GDS ?= $(BUILD)/final/icb.gds

# The grid cells that sign-off's DRC windows fell on, from its run folders (make signoff's, or the
# --out of a --seed run) and from draw lists of runs whose window GDS files were removed.
DRC_MAP_RUNS ?= $(BUILD)/signoff/icb
DRC_MAP_DRAWS ?=
DRC_MAP ?= $(CHECK_REPORTS)/drc_window_map
DRC_MAP_COMMAND = $(PYTHON_EXE) scripts/drc_window_map.py --gds $(DRC_GDS) $(addprefix --run ,$(DRC_MAP_RUNS)) \
  $(addprefix --draws ,$(DRC_MAP_DRAWS)) --out $(DRC_MAP)

drc-window-map:
	@$(DRC_MAP_COMMAND)

$(DRC_MAP)/cells_never.txt: scripts/drc_window_map.py $(DRC_MAP_DRAWS) $(addsuffix /report.json,$(DRC_MAP_RUNS))
	@$(DRC_MAP_COMMAND)

# A stale cell list is planted first, since a failed map must leave none for drc_windows to read.
check-drc-window-map-bad:
	mkdir -p $(CHECK_BAD)/drc_window_map
	echo "0 0" > $(CHECK_BAD)/drc_window_map/cells_never.txt
	printf 'seed13 window0 79.09 71.63\nseed13 window1 60.52\n' > $(CHECK_BAD)/drc_window_map_draws.txt
	@! $(PYTHON_EXE) scripts/drc_window_map.py --gds $(DRC_GDS) --draws $(CHECK_BAD)/drc_window_map_draws.txt \
	  --out $(CHECK_BAD)/drc_window_map > $(CHECK_BAD)/drc_window_map.out
	@cat $(CHECK_BAD)/drc_window_map.out
	@grep -q '^drc_window_map: FAIL .*drc_window_map_draws.txt:2: unread line' $(CHECK_BAD)/drc_window_map.out || \
	  { echo "check-drc-window-map-bad: the unread line is not named"; exit 1; }
	@! test -e $(CHECK_BAD)/drc_window_map/cells_never.txt || { echo "check-drc-window-map-bad: a cell list was left"; exit 1; }
	@echo "drc_window_map_unread: failed as expected"

# The platform's deck on grid cells of the die, by default those that no window of sign-off's fell
# on. Markers in rules that sign-off counted as stock in its own runs on this layout are not judged.
DRC_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_STOCK ?= $(BUILD)/signoff/icb/drc/violations.txt
DRC_CELLS ?= $(DRC_MAP)/cells_never.txt
DRC_WORK ?= $(CHECK_REPORTS)/drc_windows

# the whole die, with DRC_CELLS=$(CHECK_REPORTS)/drc_cells_all.txt
$(CHECK_REPORTS)/drc_cells_all.txt:
	mkdir -p $(@D)
	for column in $$(seq 0 12); do for row in $$(seq 0 18); do echo "$$column $$row"; done; done > $@

drc-windows: $(DRC_CELLS)
	@$(PYTHON_EXE) scripts/drc_windows.py --gds $(DRC_GDS) --deck $(DRC_DECK) --stock $(DRC_STOCK) \
	  --cells $(DRC_CELLS) --work $(DRC_WORK) --jobs $(THREADS)

# A 10 nm square of M5 planted in the top left corner cell, whose 30 um rerun reads 0.7 million shapes
# and takes about 4 minutes. The rerun of a cell in the middle of the die reads 4.6 million and was
# never seen to end.
check-drc-windows-bad:
	mkdir -p $(CHECK_BAD)
	echo "0 18" > $(CHECK_BAD)/drc_windows_cell.txt
	@! $(PYTHON_EXE) scripts/drc_windows.py --plant --gds $(DRC_GDS) --deck $(DRC_DECK) --stock $(DRC_STOCK) \
	  --cells $(CHECK_BAD)/drc_windows_cell.txt --work $(CHECK_BAD)/drc_windows --jobs 1 > $(CHECK_BAD)/drc_windows.out
	@cat $(CHECK_BAD)/drc_windows.out
	@grep -q '^drc_windows: marker M5.W.1 ' $(CHECK_BAD)/drc_windows.out || { echo "check-drc-windows-bad: no M5.W.1 marker"; exit 1; }
	@echo "drc_windows_plant: failed as expected"
