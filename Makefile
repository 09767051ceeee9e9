# Softmax merge buffer build

LEVEL ?= smb_slice
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

# Pick the revision
# The ECO revision builds in its own folder, from a copy of the RTL and bench
# with the patches in eco/ applied.
REVISION ?= base
ifeq ($(REVISION),base)
BUILD ?= build
PARTITION_STAGE = 6_final
else ifeq ($(REVISION),eco)
BUILD ?= build/eco
PARTITION_STAGE = 7_close
else
$(error REVISION is base or eco, not $(REVISION))
endif

ROOT := $(CURDIR)
SMB_BUILD = $(ROOT)/$(BUILD)
WORK = $(SMB_BUILD)/$(LEVEL)
RESULTS = $(WORK)/results/asap7/$(LEVEL)/base
VIEWS = $(WORK)/views

# Keep flops without a scan twin out of synthesis and repair
# The platform sets DONT_USE_CELLS after the design's settings, so the list,
# with the platform's own entries, is given on make's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

# Map synthesis to LVT and RVT only
# ABC picks SLVT for nearly half of all cells when it may, against a limit of
# 25%, so SLVT is left to the repair steps, which swap only failing paths.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS_RUN = mkdir -p $(WORK) && cd $(WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk WORK_HOME=$(WORK) SMB_BUILD=$(SMB_BUILD) \
	SMB_SOURCE=$(SMB_SOURCE) SMB_PARTITION_STAGE=$(PARTITION_STAGE) NUM_CORES=$(NUM_CORES)
ORFS = $(ORFS_RUN) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts grt route finish gds close-again close-check close-gds views handoff handoff-bad release-views eco eco-chains close close-compare close-compare-bad eco-edit floorplan-check floorplan-check-bad scan-shift-bad four-state-bad store-peak store-walk stats-bench stage-ready stage-ready-bad eco-scale eco-scale-bad eco-bench-bad loop-report loop-report-bad flat-sta flat-sta-bad timing cell-report path-excerpts congestion-map spare-report spare-report-bad spare-map spare-map-bad clock-report budget-report picture ci ci-place signoff clean

# Patch a copy of the RTL and bench for the ECO revision
ifeq ($(REVISION),base)
SMB_SOURCE = $(ROOT)
else
SMB_SOURCE = $(SMB_BUILD)/source
PATCHES = $(sort $(wildcard eco/*.patch))

$(SMB_SOURCE)/patched: $(PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(SMB_SOURCE)
	mkdir -p $(SMB_SOURCE)
	cp -r rtl tb $(SMB_SOURCE)/
	for patch in $(PATCHES); do \
	  echo "applying $$patch"; \
	  patch --batch -p1 -d $(SMB_SOURCE) -i $(ROOT)/$$patch || exit 1; \
	done
	touch $@

synth: $(SMB_SOURCE)/patched
endif

# Run the partitions' views ahead of the top's floorplan
ifeq ($(LEVEL),smb_top)
floorplan place cts grt route finish gds eco: partition-views
endif

# Synthesize, and keep the netlist under the name that sign-off reads
synth:
	$(ORFS_RUN) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(RESULTS)/1_2_yosys.v
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

ifeq ($(REVISION),base)
floorplan place cts grt route finish gds: synth
	$(ORFS) $@
else
floorplan place cts grt route finish gds:
	@echo "the $(REVISION) revision's layout is the base's routed database with its ECO edits: make eco LEVEL=$(LEVEL) REVISION=$(REVISION)"
	@false
endif

# Edit the base's routed database for the ECO revision
# The closing stage sources the level's edit scripts, repairs what they
# leave, routes the changed nets and writes 7_close.* beside the copy of the
# base's database. Repair reads the base's sign-off parasitics.
BASE_BUILD ?= build
# Sign-off's extraction of the base's routed database; make signoff extracts
# its own copy, so that the base's sign-off can run at the same time
ECO_PARASITICS ?= $(abspath $(BASE_BUILD))/signoff/$(LEVEL)/parasitics
BASE_RESULTS = $(abspath $(BASE_BUILD))/$(LEVEL)/results/asap7/$(LEVEL)/base
ECO_EDITS = $(sort $(wildcard $(ROOT)/eco/$(LEVEL)_eco*.tcl))
ECO_MASTERS = $(sort $(wildcard $(ROOT)/eco/$(LEVEL)_masters*.tcl))

# The top's base ends with the closing stage, the partitions' with the flow
ifeq ($(LEVEL),smb_top)
BASE_STAGE = 7_close
else
BASE_STAGE = 6_final
endif

ifneq ($(REVISION),base)
eco: synth
	@test -n "$(ECO_EDITS)" || { echo "no edit script eco/$(LEVEL)_eco*.tcl"; false; }
	test -f $(BASE_RESULTS)/$(BASE_STAGE).odb
	mkdir -p $(RESULTS)
	cp $(BASE_RESULTS)/$(BASE_STAGE).odb $(RESULTS)/eco_start.odb
	cp $(BASE_RESULTS)/$(BASE_STAGE).sdc $(RESULTS)/eco_start.sdc
	status=0; $(MAKE) close LEVEL=$(LEVEL) REVISION=$(REVISION) CLOSE_INPUT=$(RESULTS)/eco_start.odb \
	    CLOSE_SDC=$(RESULTS)/eco_start.sdc CLOSE_PARASITICS=$(ECO_PARASITICS) \
	    ECO_TCL="$(ECO_EDITS)" ECO_MASTER_TCL="$(ECO_MASTERS)" CLOSE_EDIT_SDC=$(ROOT)/flow/lib/flow.sdc CLOSE_CLOCK_TCL="" \
	    || status=$$?; $(MAKE) eco-chains LEVEL=$(LEVEL) REVISION=$(REVISION) && exit $$status

# Trace the chains of the edited database, which the new flops joined
eco-chains:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/write_chains.tcl CHAINS_ODB=$(RESULTS)/7_close.odb \
	    CHAINS_START=$(BASE_RESULTS)/scan_chains.txt CHAINS_OUT=$(RESULTS)/scan_chains.txt RUN_LOG_NAME_STEM=eco_chains
endif

# Close a routed level by ECO
# Edit scripts in ECO_TCL run first, then hold and clock slew repair, and
# only the changed nets are routed again. The closed database, its netlist,
# SDC and merged GDS stand next to the input as 7_close.*.
CLOSE_INPUT ?= $(RESULTS)/6_final.odb
CLOSE_SDC ?= $(RESULTS)/6_final.sdc
CLOSE_PARASITICS ?= $(SMB_BUILD)/signoff/$(LEVEL)/parasitics
CLOSE_SPEF ?= slow $(CLOSE_PARASITICS)/SS.spef fast $(CLOSE_PARASITICS)/FF.spef
ECO_TCL ?=
ECO_MASTER_TCL ?=
# The top's base balances its own clock tree on sign-off's parasitics; the
# ECO revision keeps the base's tree
ifeq ($(LEVEL)-$(REVISION),smb_top-base)
CLOSE_CLOCK_TCL ?= $(ROOT)/flow/smb_top/clock_balance.tcl
else
CLOSE_CLOCK_TCL ?=
endif
CLOCK_BALANCE_BAND ?= 35
CLOCK_BALANCE_TOLERANCE ?= 20
# The level's own constraints, read on sign-off's parasitics (and again after
# the edits), so that port budgets count from the register that sign-off picks
CLOSE_EDIT_SDC ?= $(ROOT)/flow/lib/flow.sdc
CLOSE_MAX_CHANGES ?= 300
# The first closed top repaired hold to +5.1 ps on estimates and read -1.8 ps
# on one endpoint once the changed nets were routed, so the top keeps more.
ifeq ($(LEVEL),smb_top)
CLOSE_HOLD_MARGIN ?= 15
else
CLOSE_HOLD_MARGIN ?= 5
endif
CLOSE_SLEW_MARGIN ?= 20
# The buffer that splits a net over a limit on extracted wires, where the
# net's own driver is no buffer
CLOSE_REPEATER ?= BUFx6f_ASAP7_75t_L
CLOSE_CLOCK_SLEW ?= 60
CLOSE_CLOCK_REACH ?= 40
CLOSE_ROUTE_MARGIN ?= 3
CLOSE_ROUTE_END_ITER ?= 2
CLOSE_ROUTE_LAST_END_ITER ?= 10
CLOSE_ROUTE_ROUNDS ?= 3
CLOSE_ROUTE_JOIN ?= 2500
CLOSE_ACCESS_RETRIES ?= 3
CLOSE_VARIANT = $(WORK)/results/asap7/$(LEVEL)/close

CLOSE_ARGS = CLOSE_MAX_CHANGES=$(CLOSE_MAX_CHANGES) CLOSE_HOLD_MARGIN=$(CLOSE_HOLD_MARGIN) CLOSE_SLEW_MARGIN=$(CLOSE_SLEW_MARGIN) CLOSE_REPEATER=$(CLOSE_REPEATER) \
	    CLOSE_CLOCK_SLEW=$(CLOSE_CLOCK_SLEW) CLOSE_CLOCK_REACH=$(CLOSE_CLOCK_REACH) \
	    CLOSE_ROUTE_MARGIN=$(CLOSE_ROUTE_MARGIN) CLOSE_ROUTE_END_ITER=$(CLOSE_ROUTE_END_ITER) CLOSE_ROUTE_LAST_END_ITER=$(CLOSE_ROUTE_LAST_END_ITER) CLOSE_ROUTE_ROUNDS=$(CLOSE_ROUTE_ROUNDS) CLOSE_ROUTE_JOIN=$(CLOSE_ROUTE_JOIN) \
	    CLOSE_ACCESS_RETRIES=$(CLOSE_ACCESS_RETRIES) CLOSE_EDIT_SDC="$(CLOSE_EDIT_SDC)"
CLOSE_LOGS = $(WORK)/logs/asap7/$(LEVEL)/base
CLOSE_REPORTS = $(WORK)/reports/asap7/$(LEVEL)/base

# The stage times its result on its own extraction at the end. A result with a
# hold, slew or capacitance violation there goes through the stage once more,
# on that extraction and without edits (the top's ECO 2 ended with one
# nonfinite net at 347.6 ps of slew against 320 ps after its repair on
# placement estimates). Without edits a net over a slew or capacitance limit
# is split half way by a buffer. The second pass's changes join the first's list.
close:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/close_eco.tcl RUN_LOG_NAME_STEM=7_close \
	    CLOSE_INPUT="$(CLOSE_INPUT)" CLOSE_SDC="$(CLOSE_SDC)" CLOSE_SPEF="$(CLOSE_SPEF)" ECO_TCL="$(ECO_TCL)" ECO_MASTER_TCL="$(ECO_MASTER_TCL)" \
	    CLOSE_CLOCK_TCL="$(CLOSE_CLOCK_TCL)" CLOCK_BALANCE_BAND=$(CLOCK_BALANCE_BAND) CLOCK_BALANCE_TOLERANCE=$(CLOCK_BALANCE_TOLERANCE) \
	    $(CLOSE_ARGS)
	rm -f $(CLOSE_LOGS)/7_close_again.log $(CLOSE_REPORTS)/close_changes_first.txt
	status=0; python3 tests/close_after.py $(CLOSE_LOGS)/7_close.log || status=$$?; \
	if [ $$status = 0 ]; then $(MAKE) close-again LEVEL=$(LEVEL) REVISION=$(REVISION); \
	elif [ $$status != 1 ]; then false; fi
	$(MAKE) close-gds LEVEL=$(LEVEL) REVISION=$(REVISION)
	$(MAKE) close-check LEVEL=$(LEVEL) REVISION=$(REVISION)

close-again:
	cp $(RESULTS)/7_close.odb $(RESULTS)/7_close_first.odb
	cp $(RESULTS)/7_close.sdc $(RESULTS)/7_close_first.sdc
	cp $(RESULTS)/7_close.spef $(RESULTS)/7_close_first.spef
	cp $(CLOSE_REPORTS)/close_changes.txt $(CLOSE_REPORTS)/close_changes_first.txt
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/close_eco.tcl RUN_LOG_NAME_STEM=7_close_again \
	    CLOSE_INPUT="$(RESULTS)/7_close_first.odb" CLOSE_SDC="$(RESULTS)/7_close_first.sdc" \
	    CLOSE_SPEF="slow $(RESULTS)/7_close_first.spef fast $(RESULTS)/7_close_first.spef" ECO_TCL="" ECO_MASTER_TCL="" CLOSE_CLOCK_TCL="" \
	    $(CLOSE_ARGS)
	cat $(CLOSE_REPORTS)/close_changes_first.txt >> $(CLOSE_REPORTS)/close_changes.txt

# Fail on violations that the last pass left, once the GDS is written
close-check:
	log=$(CLOSE_LOGS)/7_close.log; if [ -f $(CLOSE_LOGS)/7_close_again.log ]; then log=$(CLOSE_LOGS)/7_close_again.log; fi; \
	status=0; python3 tests/close_after.py $$log || status=$$?; \
	if [ $$status != 1 ]; then echo "FAIL: the closing stage's last pass left violations or no timing ($$log)"; false; fi

# Merge the closed layout with its cells' and partitions' GDS
# A top merged again after a partition's layout changed keeps its own database.
close-gds:
	mkdir -p $(CLOSE_VARIANT) $(WORK)/logs/asap7/$(LEVEL)/close
	cp $(RESULTS)/7_close.def $(CLOSE_VARIANT)/6_final.def
	$(ORFS) FLOW_VARIANT=close do-gds
	cp $(CLOSE_VARIANT)/6_final.gds $(RESULTS)/7_close.gds

# Show that the closed database differs from its input only on listed nets
CLOSE_LIST = $(WORK)/reports/asap7/$(LEVEL)/base/close_changes.txt

close-compare:
	python3 tests/compare_wires.py $(CLOSE_INPUT) $(RESULTS)/7_close.odb --list $(CLOSE_LIST) \
	    --out $(WORK)/reports/asap7/$(LEVEL)/base/close_wire_diff.txt

# Show that the comparison rejects a closed database with one more net taken up
close-compare-bad:
	CLOSE_OUTPUT=$(RESULTS)/7_close.odb CLOSE_LIST=$(CLOSE_LIST) BAD_ODB=$(RESULTS)/7_close_extra.odb \
	    openroad -no_init -no_splash -exit tests/cases/close_extra_reroute.tcl
	if python3 tests/compare_wires.py $(CLOSE_INPUT) $(RESULTS)/7_close_extra.odb --list $(CLOSE_LIST) \
	    > $(WORK)/logs/asap7/$(LEVEL)/base/close_compare_bad.log; then false; fi
	grep -q "^FAIL: 1 nets differ that the list does not name" $(WORK)/logs/asap7/$(LEVEL)/base/close_compare_bad.log

.PHONY: partition-views
partition-views:
	$(MAKE) views LEVEL=smb_slice
	$(MAKE) views LEVEL=smb_stats

# Write the abstract and one timing view per corner, each in its own session
# The typical view serves only the top's power and IR analysis.
# The views come from the routed partition. VIEW_STAGE=3_place gives early
# views from the placement, timed with ideal clocks and estimated wires.
ifeq ($(REVISION),base)
VIEW_STAGE ?= 6_final
else
VIEW_STAGE ?= 7_close
endif

views: $(VIEWS)/$(LEVEL).lef

# A view whose clock tree path minimum lies above its maximum takes the
# abstract with it, so that the next make writes both again.
$(VIEWS)/$(LEVEL).lef: $(RESULTS)/$(VIEW_STAGE).odb $(ROOT)/flow/lib/write_views.tcl $(ROOT)/flow/lib/view_liberty.tcl $(ROOT)/flow/lib/view_tree_check.tcl
	mkdir -p $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/write_views.tcl VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=fast VIEWS=$(VIEWS) RUN_LOG_NAME_STEM=views_fast
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/write_views.tcl VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=slow VIEWS=$(VIEWS) RUN_LOG_NAME_STEM=views_slow
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/write_views.tcl VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=typical VIEWS=$(VIEWS) RUN_LOG_NAME_STEM=views_typical
	tclsh $(ROOT)/flow/lib/view_tree_check.tcl $(addprefix $(VIEWS)/$(LEVEL),_fast.lib _slow.lib _typical.lib) || { rm -f $@; false; }

.PHONY: view-tree-bad view-clock-check view-clock-check-bad

# Show that the view step rejects the release 1.1 top view, whose clk
# minimum lies above its maximum at the fast corner
VIEW_CASES = tests/cases/view_clock_1.1

view-tree-bad:
	mkdir -p $(SMB_BUILD)/view_checks
	if tclsh flow/lib/view_tree_check.tcl $(VIEW_CASES)/smb_top_fast.lib > $(SMB_BUILD)/view_checks/tree_bad.log; then false; fi
	grep -q "^FAIL: smb_top_fast.lib clk positive_unate rise minimum clock tree path 246.3 ps is above the maximum 161.2 ps" \
	    $(SMB_BUILD)/view_checks/tree_bad.log

# Hold the top's clock tree paths to the flat clock check of the same revision
FLAT_CLOCK ?= $(SMB_BUILD)/flat_sta/clock
TOP_VIEWS ?= $(SMB_BUILD)/smb_top/views

view-clock-check:
	tclsh tests/view_clock_check.tcl --flat $(FLAT_CLOCK) --slow $(TOP_VIEWS)/smb_top_slow.lib --fast $(TOP_VIEWS)/smb_top_fast.lib

# Show that the comparison rejects the release 1.1 top views against that
# release's flat figures, and a missing flat session
view-clock-check-bad:
	mkdir -p $(SMB_BUILD)/view_checks
	if tclsh tests/view_clock_check.tcl --flat $(VIEW_CASES) --slow $(VIEW_CASES)/smb_top_slow.lib \
	    --fast $(VIEW_CASES)/smb_top_fast.lib > $(SMB_BUILD)/view_checks/clock_bad.log; then false; fi
	grep -q "^FAIL: FF clk max clock tree path 161.2 ps in smb_top_fast.lib is -150.4 ps" $(SMB_BUILD)/view_checks/clock_bad.log
	if tclsh tests/view_clock_check.tcl --flat $(SMB_BUILD)/view_checks/no_flat_run --slow $(VIEW_CASES)/smb_top_slow.lib \
	    --fast $(VIEW_CASES)/smb_top_fast.lib > $(SMB_BUILD)/view_checks/clock_missing.log; then false; fi
	grep -q "^FAIL: cannot read the flat clock session" $(SMB_BUILD)/view_checks/clock_missing.log

# Collect the hand-off views of every level
# GDS and netlist are the final database's, LEF and Liberty come from views,
# and the SPEF is sign-off's own extraction of that database, taken only if
# sign-off's record of the database matches it.
ifeq ($(REVISION),base)
SIGNOFF_SUFFIX =
else
SIGNOFF_SUFFIX = _$(REVISION)
endif
SIGNOFF_RUNS ?= $(ROOT)/build/signoff
HANDOFF = $(SMB_BUILD)/handoff
HANDOFF_LEVELS ?= smb_slice smb_stats smb_top

handoff:
	python3 flow/lib/collect_handoff.py --root $(ROOT) --build $(SMB_BUILD) --signoff $(SIGNOFF_RUNS) \
	    --suffix "$(SIGNOFF_SUFFIX)" --stage $(VIEW_STAGE) --out $(HANDOFF) $(HANDOFF_LEVELS)

# Show that the collection refuses SPEF from a sign-off run on another
# database, and views older than the database
HANDOFF_BAD = $(SMB_BUILD)/handoff_bad
BAD_RUN = $(HANDOFF_BAD)/signoff/smb_slice$(SIGNOFF_SUFFIX)
BAD_RESULTS = $(HANDOFF_BAD)/build/smb_slice/results/asap7/smb_slice/base
BAD_VIEWS = $(HANDOFF_BAD)/build/smb_slice/views
COLLECT = python3 flow/lib/collect_handoff.py --root $(ROOT) --suffix "$(SIGNOFF_SUFFIX)" --stage $(VIEW_STAGE)

handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(BAD_RUN) $(BAD_RESULTS) $(BAD_VIEWS)
	ln -s $(abspath $(SIGNOFF_RUNS))/smb_slice$(SIGNOFF_SUFFIX)/parasitics $(BAD_RUN)/parasitics
	sed 's/@STAGE@/$(VIEW_STAGE)/' tests/cases/handoff_other_database.json > $(BAD_RUN)/report.json
	if $(COLLECT) --build $(SMB_BUILD) --signoff $(HANDOFF_BAD)/signoff --out $(HANDOFF_BAD)/other smb_slice \
	    > $(HANDOFF_BAD)/other.log; then false; fi
	grep -q "^FAIL: .* timed another $(VIEW_STAGE).odb of smb_slice" $(HANDOFF_BAD)/other.log
	for suffix in odb gds v; do ln -s $(SMB_BUILD)/smb_slice/results/asap7/smb_slice/base/$(VIEW_STAGE).$$suffix $(BAD_RESULTS)/; done
	cp $(SMB_BUILD)/smb_slice/views/smb_slice.lef $(SMB_BUILD)/smb_slice/views/smb_slice_*.lib $(BAD_VIEWS)/
	touch -d 2000-01-01 $(BAD_VIEWS)/*
	if $(COLLECT) --build $(HANDOFF_BAD)/build --signoff $(SIGNOFF_RUNS) --out $(HANDOFF_BAD)/stale smb_slice \
	    > $(HANDOFF_BAD)/stale.log; then false; fi
	grep -q "^FAIL: smb_slice: .* older than" $(HANDOFF_BAD)/stale.log

# Copy the abstracts and timing models of every level into the release
# Sign-off holds the committed copies equal to the views that the flow
# writes again, by the rebuilt entries of each configuration.
RELEASE = $(ROOT)/release/$(REVISION)

RELEASE_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(SMB_BUILD)/$(level)/views/$(level),.lef _slow.lib _fast.lib _typical.lib))

release-views:
	missing=0; for view in $(RELEASE_VIEWS); do \
	  test -f $$view || { echo "FAIL: missing $$view"; missing=1; }; \
	done; test $$missing = 0
	mkdir -p $(RELEASE)
	cp $(RELEASE_VIEWS) $(RELEASE)/

$(RESULTS)/3_place.odb:
	$(MAKE) place LEVEL=$(LEVEL)

$(RESULTS)/6_final.odb:
ifeq ($(REVISION),base)
	$(MAKE) finish LEVEL=$(LEVEL)
else
	$(MAKE) eco LEVEL=$(LEVEL)
endif

# Hold the placed design to the floorplan and scan targets
CHECK_STAGE ?= 3_place

floorplan-check:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/tests/check_floorplan.tcl CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb RUN_LOG_NAME_STEM=check_floorplan

# Show that the floorplan check rejects an SLVT-heavy copy of the database
floorplan-check-bad:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/slvt_heavy.tcl CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb BAD_ODB=$(RESULTS)/slvt_heavy.odb RUN_LOG_NAME_STEM=slvt_heavy
	if $(ORFS) run RUN_SCRIPT=$(ROOT)/tests/check_floorplan.tcl CHECK_ODB=$(RESULTS)/slvt_heavy.odb RUN_LOG_NAME_STEM=check_floorplan_bad; then false; fi
	grep -q "^FAIL: SLVT" $(WORK)/logs/asap7/$(LEVEL)/base/check_floorplan_bad.log

# Show that the scan shift simulation rejects a chain with one link cut
SLICE_FINAL = $(SMB_BUILD)/smb_slice/results/asap7/smb_slice/base/6_final.v

scan-shift-bad:
	python3 tests/cases/scan_broken_chain.py $(SLICE_FINAL) $(SMB_BUILD)/scan_shift/broken
	if python3 tests/scan_shift/scan_shift.py smb_slice --netlist $(SMB_BUILD)/scan_shift/broken/6_final.v \
	    --work $(SMB_BUILD)/scan_shift/broken_sim > $(SMB_BUILD)/scan_shift/broken.log; then false; fi
	grep -q "^FAIL: scan port 1 (smb_slice chain 1): no delay repeats the pattern" $(SMB_BUILD)/scan_shift/broken.log

# Show that the four-state simulation rejects a control register left without reset
four-state-bad:
	python3 tests/cases/four_state_unreset.py $(SMB_BUILD)/four_state/unreset
	if python3 tests/four_state/four_state.py --source $(SMB_BUILD)/four_state/unreset \
	    --work $(SMB_BUILD)/four_state/unreset_sim > $(SMB_BUILD)/four_state/unreset.log; then false; fi
	grep -q "^UNKNOWN at .* stat_ready=x" $(SMB_BUILD)/four_state/unreset.log

# Measure every slice's output store peak while the credits hold the last blocks
store-peak:
	python3 tests/store_peak/store_peak.py

# Walk every output store entry through the oldest place of a full store
store-walk:
	python3 tests/store_walk/store_walk.py --work $(SMB_BUILD)/store_walk

# Run the statistics unit's own bench outside sign-off
stats-bench:
	python3 tests/stats_bench/stats_bench.py

# Hold the staging queue's stat_ready to its room rule under sparse and withdrawn offers
STAGE_READY_WORK ?= $(SMB_BUILD)/stage_ready

stage-ready:
	python3 tests/stage_ready/stage_ready.py --work $(STAGE_READY_WORK)/good

# Show that the bench rejects the former room rule, which could miss single-cycle offers one
# short of full for ever, and a rule that leaves out the entry taken at the edge
stage-ready-bad:
	mkdir -p $(STAGE_READY_WORK)
	if python3 tests/stage_ready/stage_ready.py --patch tests/cases/stage_ready_old_room.patch \
	    --work $(STAGE_READY_WORK)/old_room > $(STAGE_READY_WORK)/old_room.log; then false; fi
	grep -q "^BENCH ERROR cycle .*: entry .* offered with 3 of 4 held finds stat_ready low" $(STAGE_READY_WORK)/old_room.log
	grep -q "^BENCH ERROR cycle .*: stat_ready low with 3 of 4 held and no offer" $(STAGE_READY_WORK)/old_room.log
	grep -q "^BENCH ERROR cycle .*: run even_fill_pop_fourth: entry 4 never taken" $(STAGE_READY_WORK)/old_room.log
	if python3 tests/stage_ready/stage_ready.py --patch tests/cases/stage_ready_taken_ignored.patch \
	    --work $(STAGE_READY_WORK)/taken_ignored > $(STAGE_READY_WORK)/taken_ignored.log; then false; fi
	grep -q "^BENCH ERROR cycle .*: stat_ready high with the queue full" $(STAGE_READY_WORK)/taken_ignored.log
	grep -q "^BENCH ERROR cycle .*: queue overflow, 5 entries held" $(STAGE_READY_WORK)/taken_ignored.log

# Hold the ECO 1 scale unit to the model, and show that the check rejects a patch that tests one maximum
eco-scale:
	python3 tests/eco/eco1_scale.py --patch eco/eco1_masked_row.patch --work $(SMB_BUILD)/eco_scale/patched

eco-scale-bad:
	mkdir -p $(SMB_BUILD)/eco_scale
	if python3 tests/eco/eco1_scale.py --patch tests/cases/eco1_one_maximum.patch \
	    --work $(SMB_BUILD)/eco_scale/one_maximum > $(SMB_BUILD)/eco_scale/one_maximum.log; then false; fi
	grep -q "^MISMATCH running 7f800000 incoming ff800000" $(SMB_BUILD)/eco_scale/one_maximum.log

# Show that the ECO revision's bench runs reject a planted fault in each flag path and in ECO 1
ECO_PROTOCOL_RUN = +test=protocol +revision=eco +cases=protocol_eco
ECO_REPEAT_RUN = +test=repeat +revision=eco +cases=repeat_eco

eco-bench-bad:
	mkdir -p $(SMB_BUILD)/eco_bench
	for fault in clear_both one_half reset_kept; do \
	  echo "eco bench: planted fault eco2_$$fault"; \
	  if python3 tests/eco/eco_bench.py --patch tests/cases/eco2_$$fault.patch --plusargs "$(ECO_PROTOCOL_RUN)" \
	      --work $(SMB_BUILD)/eco_bench/$$fault > $(SMB_BUILD)/eco_bench/$$fault.log; then exit 1; fi; \
	  grep -q "^BENCH FAIL protocol" $(SMB_BUILD)/eco_bench/$$fault.log || exit 1; \
	done
	grep -q "ERROR.NONFINITE reads 0 .* after a non-finite beat" $(SMB_BUILD)/eco_bench/clear_both.log
	grep -q "ERROR.NONFINITE reads 0 .* after a non-finite beat" $(SMB_BUILD)/eco_bench/one_half.log
	grep -q "ERROR reads .* after a core reset" $(SMB_BUILD)/eco_bench/reset_kept.log
	if python3 tests/eco/eco_bench.py --patch tests/cases/eco1_one_maximum.patch --instead eco/eco1_masked_row.patch \
	    --plusargs "$(ECO_REPEAT_RUN)" --work $(SMB_BUILD)/eco_bench/one_maximum > $(SMB_BUILD)/eco_bench/one_maximum.log; \
	    then false; fi
	grep -q "^BENCH ERROR .* output beat .* expected tag" $(SMB_BUILD)/eco_bench/one_maximum.log

# Time the whole hierarchy flat, and measure the clock from the clk port
# Both read the final netlists and parasitics that signoff run writes at each level.
flat-sta:
	bash tests/run_flat_sta.sh timing
	bash tests/run_flat_sta.sh clock

# Show that both flat checks reject a top without parasitics or without a tree,
# that the timing check rejects an unclocked register outside the spares,
# and that the timing check rejects the stock clock gate arcs in shift mode
flat-sta-bad:
	bash tests/run_flat_sta.sh bad-timing
	bash tests/run_flat_sta.sh bad-clock
	bash tests/run_flat_sta.sh bad-unclocked
	bash tests/run_flat_sta.sh gate-case
	bash tests/run_flat_sta.sh bad-gate

# Report the max-select loop before and after ECO 1
# Each database is timed at the slow corner on its sign-off parasitics, in a
# session of its own. The ECO session also lists the cells that the ECO added.
LOOP_REGISTERS ?= u_inflight/g_slot*.max*
LOOP_BASE_ODB ?= $(BASE_RESULTS)/6_final.odb
LOOP_BASE_SPEF ?= $(SIGNOFF_RUNS)/$(LEVEL)/parasitics/SS.spef
LOOP_ECO_ODB ?= $(ROOT)/build/eco/$(LEVEL)/results/asap7/$(LEVEL)/base/7_close.odb
LOOP_ECO_SPEF ?= $(SIGNOFF_RUNS)/$(LEVEL)_eco/parasitics/SS.spef
LOOP_CHANGES ?= $(ROOT)/build/eco/$(LEVEL)/reports/asap7/$(LEVEL)/base/close_changes.txt
LOOP_OUT = $(WORK)/reports/asap7/$(LEVEL)/base/loop
LOOP_RUN = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/loop_report.tcl LOOP_REGISTERS="$(LOOP_REGISTERS)" LOOP_OUT=$(LOOP_OUT)
LOOP_LOGS = $(WORK)/logs/asap7/$(LEVEL)/base

.PHONY: loop-level
loop-level:
	@test "$(LEVEL)" = smb_stats || { echo "FAIL: the max-select loop is in smb_stats, not $(LEVEL)"; false; }

loop-report: loop-level
	$(LOOP_RUN) LOOP_LABEL=base LOOP_ODB=$(LOOP_BASE_ODB) LOOP_SPEF=$(LOOP_BASE_SPEF) RUN_LOG_NAME_STEM=loop_report_base
	$(LOOP_RUN) LOOP_LABEL=eco LOOP_ODB=$(LOOP_ECO_ODB) LOOP_SPEF=$(LOOP_ECO_SPEF) \
	    LOOP_BEFORE=$(LOOP_OUT)/loop_base.txt LOOP_BEFORE_ODB=$(LOOP_BASE_ODB) LOOP_CHANGES=$(LOOP_CHANGES) \
	    RUN_LOG_NAME_STEM=loop_report_eco
	cat $(LOOP_OUT)/loop_report.txt

# Show that the report stops when the loop registers carry other names, and
# when the ECO database is read with the base's parasitics
loop-report-bad: loop-level
	$(ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/loop_registers_renamed.tcl LOOP_ODB=$(LOOP_BASE_ODB) \
	    LOOP_REGISTERS="$(LOOP_REGISTERS)" BAD_ODB=$(LOOP_OUT)/renamed.odb RUN_LOG_NAME_STEM=loop_registers_renamed
	if $(LOOP_RUN) LOOP_LABEL=renamed LOOP_ODB=$(LOOP_OUT)/renamed.odb LOOP_SPEF=$(LOOP_BASE_SPEF) \
	    RUN_LOG_NAME_STEM=loop_report_renamed; then false; fi
	grep -qF "FAIL: no register matches $(LOOP_REGISTERS) in $(LOOP_OUT)/renamed.odb" $(LOOP_LOGS)/loop_report_renamed.log
	rm $(LOOP_OUT)/renamed.odb
	if $(LOOP_RUN) LOOP_LABEL=other_spef LOOP_ODB=$(LOOP_ECO_ODB) LOOP_SPEF=$(LOOP_BASE_SPEF) \
	    RUN_LOG_NAME_STEM=loop_report_other_spef; then false; fi
	grep -qE "^FAIL: [1-9][0-9]* drivers partly and [0-9]+ loaded drivers wholly without parasitics" $(LOOP_LOGS)/loop_report_other_spef.log

# Apply a level's ECO scripts to a routed database, and write it with its netlist
# The result is the start of the equivalence proof, before any routing.
ECO_EDIT_ODB ?= $(RESULTS)/6_final.odb
ECO_EDIT_TCL ?= $(ECO_MASTERS) $(ECO_EDITS)

eco-edit:
	test -n "$(ECO_EDIT_TCL)"
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/eco_edit.tcl ECO_ODB=$(ECO_EDIT_ODB) ECO_TCL="$(ECO_EDIT_TCL)" \
	    ECO_OUT=$(WORK)/eco_edit RUN_LOG_NAME_STEM=eco_edit

# Report placed timing on the committed functional constraints
timing:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/report_timing.tcl CHECK_ODB=$(RESULTS)/3_place.odb RUN_LOG_NAME_STEM=timing

# Count a level's cells, tie cells, taps and spares with their area
cell-report:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/cell_report.tcl CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb RUN_LOG_NAME_STEM=cell_report_$(CHECK_STAGE)

# Write each level's and the flat design's worst setup path at SS and hold path at FF in func
path-excerpts:
	python3 flow/lib/path_excerpts.py $(foreach level,$(HANDOFF_LEVELS),--level $(level)$(SIGNOFF_SUFFIX)=$(SIGNOFF_RUNS)/$(level)$(SIGNOFF_SUFFIX)) \
	    --flat $(SMB_BUILD)/flat_sta/timing --flat-name flat$(SIGNOFF_SUFFIX) --out $(ROOT)/runs/excerpts

# Route a level globally again and draw its congestion map
CONGESTION_STAGE ?= 4_cts
CONGESTION_OUT ?= $(WORK)/reports/asap7/$(LEVEL)/base/congestion

congestion-map:
	mkdir -p $(CONGESTION_OUT)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/congestion_map.tcl CONGESTION_ODB=$(RESULTS)/$(CONGESTION_STAGE).odb \
	    CONGESTION_OUT=$(abspath $(CONGESTION_OUT)) RUN_LOG_NAME_STEM=congestion_map

# Draw a level for the documents
PICTURE_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	$(SMB_BUILD)/smb_slice/views/smb_slice.lef $(SMB_BUILD)/smb_stats/views/smb_stats.lef)

# Report the top's clock arrivals at one corner
CLOCK_CORNER ?= slow

clock-report:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/smb_top/clock_report.tcl CLOCK_CORNER=$(CLOCK_CORNER) \
	    CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb RUN_LOG_NAME_STEM=clock_report_$(CLOCK_CORNER)

# Report the outside time and wire length of every partition port in the placed top
budget-report:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/smb_top/budget_report.tcl CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb \
	    RUN_LOG_NAME_STEM=budget_report

PICTURE_STAGE ?= 3_place
PICTURE ?= $(WORK)/$(LEVEL)_$(PICTURE_STAGE).png
# Instances to draw highlighted, as a glob pattern (spare_* for the spares)
PICTURE_HIGHLIGHT ?=

picture:
	$(ORFS) $(PICTURE_STAGE).odb.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ADDITIONAL_LEFS="$(PICTURE_LEFS)" \
	PICTURE_DEF=$(RESULTS)/$(PICTURE_STAGE).odb.def PICTURE=$(PICTURE) PICTURE_HIGHLIGHT="$(PICTURE_HIGHLIGHT)" \
	klayout -zz -r $(ROOT)/flow/lib/layout_picture.py

# Tabulate a level's spares by site, kind, threshold voltage and clock
SPARE_TABLE ?= $(WORK)/reports/asap7/$(LEVEL)/base/spares_$(CHECK_STAGE).txt

spare-report:
	mkdir -p $(dir $(SPARE_TABLE))
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/spare_report.tcl CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb \
	    SPARE_TABLE=$(abspath $(SPARE_TABLE)) RUN_LOG_NAME_STEM=spare_report

# Show that the table rejects a database with a spare missing at an ECO site and a dont_touch spare
spare-report-bad:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/spares_damaged.tcl CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb \
	    BAD_ODB=$(RESULTS)/spares_damaged.odb RUN_LOG_NAME_STEM=spares_damaged
	if $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/spare_report.tcl CHECK_ODB=$(RESULTS)/spares_damaged.odb \
	    SPARE_TABLE=$(WORK)/spares_damaged.txt RUN_LOG_NAME_STEM=spare_report_bad; then false; fi
	grep -q "^FAIL: 1 spares with dont_touch" $(WORK)/logs/asap7/$(LEVEL)/base/spare_report_bad.log
	grep -q "^FAIL: site .* holds .* needs" $(WORK)/logs/asap7/$(LEVEL)/base/spare_report_bad.log

# Map a level's ECO scripts onto the placed spares of a database
# Every cell of the edit must take a free spare of its function and threshold
# voltage within reach, and no cell may be added, moved or resized. At the
# statistics unit the max-select branch is timed before and after.
SPARE_MAP_ODB ?= $(RESULTS)/3_place.odb
SPARE_MAP_OUT = $(WORK)/reports/asap7/$(LEVEL)/base/spare_map
SPARE_MAP_REACH ?= 20
SPARE_MAP_REFERENCE ?=
ifeq ($(LEVEL),smb_stats)
SPARE_MAP_TIMING = SPARE_MAP_LOOP="$(LOOP_REGISTERS)" SPARE_MAP_ENDS="u_scale/operand_smaller*"
endif
SPARE_MAP_RUN = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/spare_map.tcl ECO_TCL="$(ECO_MASTERS) $(ECO_EDITS)" \
	SPARE_MAP_REACH=$(SPARE_MAP_REACH) SPARE_MAP_REFERENCE=$(SPARE_MAP_REFERENCE) $(SPARE_MAP_TIMING)

spare-map:
	test -f $(SPARE_MAP_ODB)
	$(SPARE_MAP_RUN) SPARE_MAP_ODB=$(abspath $(SPARE_MAP_ODB)) SPARE_MAP_OUT=$(SPARE_MAP_OUT) RUN_LOG_NAME_STEM=spare_map

# Show that the mapping stops when the ECO 1 site has no AND5 spare left
spare-map-bad:
	test "$(LEVEL)" = smb_stats
	mkdir -p $(SPARE_MAP_OUT)/no_and5
	$(ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/spare_map_no_and5.tcl SPARE_MAP_ODB=$(abspath $(SPARE_MAP_ODB)) \
	    BAD_ODB=$(SPARE_MAP_OUT)/no_and5.odb RUN_LOG_NAME_STEM=spare_map_no_and5
	if $(SPARE_MAP_RUN) SPARE_MAP_ODB=$(SPARE_MAP_OUT)/no_and5.odb SPARE_MAP_OUT=$(SPARE_MAP_OUT)/no_and5 \
	    RUN_LOG_NAME_STEM=spare_map_bad; then false; fi
	grep -qE "^FAIL: masked_row_larger_ones_0_gate: no free AND5 LVT spare (left|within)" $(SPARE_MAP_OUT)/no_and5/spare_map.txt

# Run the slice through global placement and stop on a constraint or supply fault
ci-place:
	$(MAKE) LEVEL=smb_slice ci-place-level

.PHONY: ci-place-level
ci-place-level: synth
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/place_checks.tcl CHECK_ODB=$(RESULTS)/3_3_place_gp.odb RUN_LOG_NAME_STEM=place_checks
	! grep -E "not found\.|no valid objects|There (is|are) [0-9]+ unconstrained" $(WORK)/logs/asap7/$(LEVEL)/base/place_checks.log

# Rebuild every level to GDS and run the whole sign-off
signoff:
	bash tests/run_signoff.sh

# Run the checks of every landing
ci:
	bash tests/run_ci.sh

clean:
	rm -rf $(WORK)
