FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

THREADS := 8
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
ORFS_NETLIST = $(SYNTH_DIR)/results/asap7/vault_ctrl/base/1_2_yosys.v
NETLIST := $(SYNTH_DIR)/vault_ctrl.v
SDC := constraints/vault_ctrl_func.sdc
SIGNOFF := signoff/vault_ctrl.toml
ECO_SIGNOFF := signoff/vault_ctrl_eco.toml
VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# the platform overwrites DONT_USE_CELLS, so the list goes on the command line; DFFHQx4 has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' VERILOG_FILES='$(addprefix $(CURDIR)/,$(VERILOG_FILES))'

.PHONY: all ci regfile-libs function bench-models bench-faults model synth units placed routed final eco-final eco-except eco-report views views-frozen views-eco views-check views-cases signoff scan-check scan-sim scan-sim-bad scan-sim-bad-si scan-sim-bad-lines reset-x-sim reset-x-rtl reset-x-bad physical physical-cases check check-cases timing image routed-image early clean FORCE
all: placed check

# what CI runs on every landing: sign-off's function checks, the bench's own model check and its faults, the flow
# through placement, its checks, their bad inputs and the early sign-off
ci: function bench-models bench-faults placed check check-cases early

# the register files' Liberty for sign-off, without the kit's placeholder energy
REGFILE_LIBS := build/lib/fakeregfile_128x64.lib build/lib/fakeregfile_64x64.lib
regfile-libs: $(REGFILE_LIBS)
build/lib/%.lib: scripts/regfile_lib_without_power.py
	@mkdir -p $(@D)
	scripts/regfile_lib_without_power.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# sign-off's lock, design, bench, mutants and coverage checks, which need only the sources
# In CI these and the bench's model check run beside synthesis and placement, which are single-threaded and
# set the run's length, so they run at the lowest priority and take the cores that the flow leaves free.
# Sign-off limits its bench, mutant and proof runs by processor time, so no verdict depends on the priority.
BESIDE_FLOW := nice -n 19
function: $(REGFILE_LIBS)
	$(BESIDE_FLOW) signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench-models:
	$(BESIDE_FLOW) scripts/check_bench_models.sh

# one-line RTL faults that the bench must catch, each in a copy of the RTL with the run that must catch it
bench-faults:
	$(BESIDE_FLOW) tests/cases/run_bench_faults.sh

# the Murphi models of the lock table, outside CI
model:
	$(MAKE) -C murphi

# a stamp changes date only when the content of its inputs changes, so that make follows content, not dates
define stamp
$(1): FORCE | $(2)
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
$(eval $(call stamp,$(SYNTH_DIR)/synth.stamp,$(VERILOG_FILES) flow/config.mk $(SDC)))
# The kit flow's rule for the netlist has the SDC as a second target, so under make -j its synth target
# runs yosys twice at once into the same files. Only the netlist is asked for, which also leaves out the
# kit's database of it that nothing here reads.
$(NETLIST): $(SYNTH_DIR)/synth.stamp
	$(ORFS) WORK_HOME=$(CURDIR)/$(SYNTH_DIR) clean_synth
	$(ORFS) WORK_HOME=$(CURDIR)/$(SYNTH_DIR) $(CURDIR)/$(ORFS_NETLIST)
	cp $(ORFS_NETLIST) $@
synth: $(NETLIST)

# cells by unit, from a hierarchical run of its own
units: $(SYNTH_DIR)/units/cells_by_unit.txt
$(SYNTH_DIR)/units/cells_by_unit.txt: $(SYNTH_DIR)/synth.stamp
	$(ORFS) WORK_HOME=$(CURDIR)/$(SYNTH_DIR)/units SYNTH_HIERARCHICAL=1 clean_synth
	$(ORFS) WORK_HOME=$(CURDIR)/$(SYNTH_DIR)/units SYNTH_HIERARCHICAL=1 synth
	INPUT=$(SYNTH_DIR)/units/results/asap7/vault_ctrl/base/1_synth.odb OUTPUT=$@ \
	  $(OPENROAD) flow/cells_by_unit.tcl > $(SYNTH_DIR)/units/cells_by_unit.log 2>&1

# stages from floorplan on, each reading the database of the one before
define stage
$(eval $(call stamp,$(FLOW_DIR)/$(1).stamp,flow/$(2).tcl flow/settings.tcl flow/util.tcl $(3) $(4)))
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	INPUT=$(3) OUTPUT=$$@.new NETLIST=$(NETLIST) SDC=$(SDC) CHAINS=$(FLOW_DIR)/scan_chains.tsv REPORTS=$(FLOW_DIR)/reports/$(1) \
	  SPEF=$(basename $(3)).spef LOG=$(FLOW_DIR)/$(1).log \
	  $(OPENROAD) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
	mv $$@.new $$@
endef
$(eval $(call stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_pins,pins,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_macros,macros,$(FLOW_DIR)/2_pins.odb))
$(eval $(call stage,4_pdn,pdn,$(FLOW_DIR)/3_macros.odb))
$(eval $(call stage,5_scan,scan,$(FLOW_DIR)/4_pdn.odb))
$(eval $(call stage,6_place,place,$(FLOW_DIR)/5_scan.odb,$(SDC)))
$(eval $(call stage,7_placed,spares,$(FLOW_DIR)/6_place.odb,$(SDC)))
placed: $(FLOW_DIR)/7_placed.odb

# back end, timed at the slow and fast corners
BACKEND := flow/backend_settings.tcl flow/corners.tcl $(SDC)
$(eval $(call stage,8_stitched,scan_stitch,$(FLOW_DIR)/7_placed.odb,$(SDC)))
$(eval $(call stage,9_cts,cts,$(FLOW_DIR)/8_stitched.odb,$(BACKEND)))
$(eval $(call stage,10_global_route,global_route,$(FLOW_DIR)/9_cts.odb,$(BACKEND)))
$(eval $(call stage,10_route_timing,route_timing,$(FLOW_DIR)/10_global_route.odb,$(BACKEND)))
$(eval $(call stage,11_route,detail_route,$(FLOW_DIR)/10_route_timing.odb,$(BACKEND)))
# parasitics of the routed database, extracted in a session of their own
$(eval $(call stamp,$(FLOW_DIR)/11_route_spef.stamp,flow/extract.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl $(BACKEND) $(FLOW_DIR)/11_route.odb))
$(FLOW_DIR)/11_route.spef: $(FLOW_DIR)/11_route_spef.stamp
	INPUT=$(FLOW_DIR)/11_route.odb OUTPUT=$@.new $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/11_route_spef.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/11_route_spef.log; exit 1; }
	mv $@.new $@
# the timing change stage: repair on the extracted wires, then the route, which its script starts again
# when the router names a pin without access point
$(eval $(call stamp,$(FLOW_DIR)/12_eco_repair.stamp,flow/eco_repair.tcl flow/vt_swap.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl $(FLOW_DIR)/11_route.odb $(BACKEND) $(FLOW_DIR)/11_route.spef))
$(FLOW_DIR)/12_eco_repair.odb: $(FLOW_DIR)/12_eco_repair.stamp
	mkdir -p $(FLOW_DIR)/reports/12_eco
	INPUT=$(FLOW_DIR)/11_route.odb OUTPUT=$@.new SDC=$(SDC) REPORTS=$(FLOW_DIR)/reports/12_eco \
	  SPEF=$(FLOW_DIR)/11_route.spef THREADS=$(THREADS) $(OPENROAD) flow/eco_repair.tcl > $(FLOW_DIR)/12_eco_repair.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/12_eco_repair.log; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(FLOW_DIR)/12_eco.stamp,flow/eco_route.tcl flow/route_violations.tcl flow/run_eco.sh flow/settings.tcl flow/util.tcl $(FLOW_DIR)/12_eco_repair.odb $(BACKEND)))
$(FLOW_DIR)/12_eco.odb: $(FLOW_DIR)/12_eco.stamp
	INPUT=$(FLOW_DIR)/12_eco_repair.odb OUTPUT=$@.new SDC=$(SDC) REPORTS=$(FLOW_DIR)/reports/12_eco \
	  LOG=$(FLOW_DIR)/12_eco.log THREADS=$(THREADS) flow/run_eco.sh
	mv $@.new $@
# a second round of the timing change stage on the first round's database and its own extraction, since
# the first round's route moves every wire: threshold voltage swaps mend what that route leaves (run 22:
# hold -7.2 ps at FF), and cells are added, and the design routed again, only for nets without wire or
# pins over the slew limit
$(eval $(call stamp,$(FLOW_DIR)/12_eco_spef.stamp,flow/extract.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl $(BACKEND) $(FLOW_DIR)/12_eco.odb))
$(FLOW_DIR)/12_eco.spef: $(FLOW_DIR)/12_eco_spef.stamp
	INPUT=$(FLOW_DIR)/12_eco.odb OUTPUT=$@.new $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/12_eco_spef.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/12_eco_spef.log; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(FLOW_DIR)/13_eco_repair.stamp,flow/eco_repair.tcl flow/vt_swap.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl $(FLOW_DIR)/12_eco.odb $(BACKEND) $(FLOW_DIR)/12_eco.spef))
$(FLOW_DIR)/13_eco_repair.odb: $(FLOW_DIR)/13_eco_repair.stamp
	mkdir -p $(FLOW_DIR)/reports/13_eco
	INPUT=$(FLOW_DIR)/12_eco.odb OUTPUT=$@.new SDC=$(SDC) REPORTS=$(FLOW_DIR)/reports/13_eco \
	  SPEF=$(FLOW_DIR)/12_eco.spef THREADS=$(THREADS) $(OPENROAD) flow/eco_repair.tcl > $(FLOW_DIR)/13_eco_repair.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/13_eco_repair.log; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(FLOW_DIR)/13_eco.stamp,flow/eco_route.tcl flow/route_violations.tcl flow/run_eco.sh flow/settings.tcl flow/util.tcl $(FLOW_DIR)/13_eco_repair.odb $(BACKEND)))
$(FLOW_DIR)/13_eco.odb: $(FLOW_DIR)/13_eco.stamp
	INPUT=$(FLOW_DIR)/13_eco_repair.odb OUTPUT=$@.new SDC=$(SDC) REPORTS=$(FLOW_DIR)/reports/13_eco \
	  LOG=$(FLOW_DIR)/13_eco.log THREADS=$(THREADS) flow/run_eco.sh
	mv $@.new $@
# the clock skew stage: threshold voltage swaps of clock tree cells for the setup endpoints and port
# registers that the timing change stage leaves, on the second round's own extraction
$(eval $(call stamp,$(FLOW_DIR)/13_eco_spef.stamp,flow/extract.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl $(BACKEND) $(FLOW_DIR)/13_eco.odb))
$(FLOW_DIR)/13_eco.spef: $(FLOW_DIR)/13_eco_spef.stamp
	INPUT=$(FLOW_DIR)/13_eco.odb OUTPUT=$@.new $(OPENROAD) flow/extract.tcl > $(FLOW_DIR)/13_eco_spef.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/13_eco_spef.log; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(FLOW_DIR)/14_skew.stamp,flow/clock_skew.tcl flow/vt_swap.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl $(BACKEND) $(FLOW_DIR)/13_eco.odb $(FLOW_DIR)/13_eco.spef))
$(FLOW_DIR)/14_skew.odb: $(FLOW_DIR)/14_skew.stamp
	INPUT=$(FLOW_DIR)/13_eco.odb OUTPUT=$@.new SDC=$(SDC) REPORTS=$(FLOW_DIR)/reports/14_skew SPEF=$(FLOW_DIR)/13_eco.spef \
	  $(OPENROAD) flow/clock_skew.tcl > $(FLOW_DIR)/14_skew.log 2>&1 || { tail -30 $(FLOW_DIR)/14_skew.log; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(FLOW_DIR)/final.stamp,flow/finish.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl flow/backend_settings.tcl $(FLOW_DIR)/14_skew.odb))
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.stamp
	INPUT=$(FLOW_DIR)/14_skew.odb OUTPUT_DIR=$(FLOW_DIR) $(OPENROAD) flow/finish.tcl > $(FLOW_DIR)/final.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/final.log; exit 1; }
routed: $(FLOW_DIR)/11_route.odb
final: $(FLOW_DIR)/final.gds

# the late change, as an ECO on the final database: the patched copy of the sources and its synthesis,
# the logic stage on spare cells, the timing change stage and fill
ECO_DIR := build/eco
ECO_FLOW := $(ECO_DIR)/flow
# the copy holds every file of the parts that eco/apply.sh copies, so its stamp follows all of them, the
# bench's included
ECO_COPIED = $(shell find rtl tb models scripts tests -type f | LC_ALL=C sort)
$(eval $(call stamp,$(ECO_DIR)/patched.stamp,eco/apply.sh eco/rtl.patch eco/bench.patch design.json $(ECO_COPIED)))
$(ECO_DIR)/patched/design_from_root.json: $(ECO_DIR)/patched.stamp
	rm -rf $(ECO_DIR)/patched
	eco/apply.sh $(ECO_DIR)/patched > $(ECO_DIR)/patched.log
$(eval $(call stamp,$(ECO_DIR)/synth.stamp,flow/eco_synth.sh flow/config.mk $(ECO_DIR)/patched/design_from_root.json))
$(ECO_DIR)/synth/vault_ctrl.v: $(ECO_DIR)/synth.stamp
	PATCHED=$(ECO_DIR)/patched OUTPUT=$@ FROZEN_NETLIST=$(NETLIST) flow/eco_synth.sh > $(ECO_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/synth.log; exit 1; }
$(eval $(call stamp,$(ECO_FLOW)/1_logic.stamp,flow/eco_logic.tcl flow/eco_change_logic.py flow/settings.tcl flow/util.tcl $(FLOW_DIR)/final.odb $(ECO_DIR)/synth/vault_ctrl.v))
$(ECO_FLOW)/1_logic.odb: $(ECO_FLOW)/1_logic.stamp
	INPUT=$(FLOW_DIR)/final.odb OUTPUT=$@.new NETLIST=$(ECO_DIR)/synth/vault_ctrl.v REPORTS=$(ECO_FLOW)/reports/1_logic \
	  CHANGES=$(ECO_FLOW)/1_logic_changes.tsv $(OPENROAD) flow/eco_logic.tcl > $(ECO_FLOW)/1_logic.log 2>&1 \
	  || { tail -30 $(ECO_FLOW)/1_logic.log; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(ECO_FLOW)/1_logic_spef.stamp,flow/extract.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl $(BACKEND) $(ECO_FLOW)/1_logic.odb))
$(ECO_FLOW)/1_logic.spef: $(ECO_FLOW)/1_logic_spef.stamp
	INPUT=$(ECO_FLOW)/1_logic.odb OUTPUT=$@.new $(OPENROAD) flow/extract.tcl > $(ECO_FLOW)/1_logic_spef.log 2>&1 \
	  || { tail -30 $(ECO_FLOW)/1_logic_spef.log; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(ECO_FLOW)/2_eco_repair.stamp,flow/eco_repair.tcl flow/vt_swap.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl $(ECO_FLOW)/1_logic.odb $(BACKEND) $(ECO_FLOW)/1_logic.spef))
$(ECO_FLOW)/2_eco_repair.odb: $(ECO_FLOW)/2_eco_repair.stamp
	mkdir -p $(ECO_FLOW)/reports/2_eco
	INPUT=$(ECO_FLOW)/1_logic.odb OUTPUT=$@.new SDC=$(SDC) REPORTS=$(ECO_FLOW)/reports/2_eco \
	  SPEF=$(ECO_FLOW)/1_logic.spef THREADS=$(THREADS) $(OPENROAD) flow/eco_repair.tcl > $(ECO_FLOW)/2_eco_repair.log 2>&1 \
	  || { tail -30 $(ECO_FLOW)/2_eco_repair.log; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(ECO_FLOW)/2_eco.stamp,flow/eco_route.tcl flow/route_violations.tcl flow/run_eco.sh flow/settings.tcl flow/util.tcl $(ECO_FLOW)/2_eco_repair.odb $(BACKEND)))
$(ECO_FLOW)/2_eco.odb: $(ECO_FLOW)/2_eco.stamp
	INPUT=$(ECO_FLOW)/2_eco_repair.odb OUTPUT=$@.new SDC=$(SDC) REPORTS=$(ECO_FLOW)/reports/2_eco \
	  LOG=$(ECO_FLOW)/2_eco.log THREADS=$(THREADS) flow/run_eco.sh
	mv $@.new $@
# the second round, as on the frozen level
$(eval $(call stamp,$(ECO_FLOW)/2_eco_spef.stamp,flow/extract.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl $(BACKEND) $(ECO_FLOW)/2_eco.odb))
$(ECO_FLOW)/2_eco.spef: $(ECO_FLOW)/2_eco_spef.stamp
	INPUT=$(ECO_FLOW)/2_eco.odb OUTPUT=$@.new $(OPENROAD) flow/extract.tcl > $(ECO_FLOW)/2_eco_spef.log 2>&1 \
	  || { tail -30 $(ECO_FLOW)/2_eco_spef.log; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(ECO_FLOW)/3_eco_repair.stamp,flow/eco_repair.tcl flow/vt_swap.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl $(ECO_FLOW)/2_eco.odb $(BACKEND) $(ECO_FLOW)/2_eco.spef))
$(ECO_FLOW)/3_eco_repair.odb: $(ECO_FLOW)/3_eco_repair.stamp
	mkdir -p $(ECO_FLOW)/reports/3_eco
	INPUT=$(ECO_FLOW)/2_eco.odb OUTPUT=$@.new SDC=$(SDC) REPORTS=$(ECO_FLOW)/reports/3_eco \
	  SPEF=$(ECO_FLOW)/2_eco.spef THREADS=$(THREADS) $(OPENROAD) flow/eco_repair.tcl > $(ECO_FLOW)/3_eco_repair.log 2>&1 \
	  || { tail -30 $(ECO_FLOW)/3_eco_repair.log; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(ECO_FLOW)/3_eco.stamp,flow/eco_route.tcl flow/route_violations.tcl flow/run_eco.sh flow/settings.tcl flow/util.tcl $(ECO_FLOW)/3_eco_repair.odb $(BACKEND)))
$(ECO_FLOW)/3_eco.odb: $(ECO_FLOW)/3_eco.stamp
	INPUT=$(ECO_FLOW)/3_eco_repair.odb OUTPUT=$@.new SDC=$(SDC) REPORTS=$(ECO_FLOW)/reports/3_eco \
	  LOG=$(ECO_FLOW)/3_eco.log THREADS=$(THREADS) flow/run_eco.sh
	mv $@.new $@
# the clock skew stage, as on the frozen level
$(eval $(call stamp,$(ECO_FLOW)/3_eco_spef.stamp,flow/extract.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl $(BACKEND) $(ECO_FLOW)/3_eco.odb))
$(ECO_FLOW)/3_eco.spef: $(ECO_FLOW)/3_eco_spef.stamp
	INPUT=$(ECO_FLOW)/3_eco.odb OUTPUT=$@.new $(OPENROAD) flow/extract.tcl > $(ECO_FLOW)/3_eco_spef.log 2>&1 \
	  || { tail -30 $(ECO_FLOW)/3_eco_spef.log; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(ECO_FLOW)/4_skew.stamp,flow/clock_skew.tcl flow/vt_swap.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl $(BACKEND) $(ECO_FLOW)/3_eco.odb $(ECO_FLOW)/3_eco.spef))
$(ECO_FLOW)/4_skew.odb: $(ECO_FLOW)/4_skew.stamp
	INPUT=$(ECO_FLOW)/3_eco.odb OUTPUT=$@.new SDC=$(SDC) REPORTS=$(ECO_FLOW)/reports/4_skew SPEF=$(ECO_FLOW)/3_eco.spef \
	  $(OPENROAD) flow/clock_skew.tcl > $(ECO_FLOW)/4_skew.log 2>&1 || { tail -30 $(ECO_FLOW)/4_skew.log; exit 1; }
	mv $@.new $@
$(eval $(call stamp,$(ECO_FLOW)/final.stamp,flow/finish.tcl flow/net_names.tcl flow/settings.tcl flow/util.tcl flow/backend_settings.tcl $(ECO_FLOW)/4_skew.odb))
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.stamp
	INPUT=$(ECO_FLOW)/4_skew.odb OUTPUT_DIR=$(ECO_FLOW) $(OPENROAD) flow/finish.tcl > $(ECO_FLOW)/final.log 2>&1 \
	  || { tail -30 $(ECO_FLOW)/final.log; exit 1; }
eco-final: $(ECO_FLOW)/final.gds
# the start cells that the change removes or moves, written into the late change's [frozen] except list
ECO_CHANGES := $(ECO_FLOW)/1_logic_changes.tsv $(ECO_FLOW)/reports/2_eco/eco_changes.tsv $(ECO_FLOW)/reports/3_eco/eco_changes.tsv \
  $(ECO_FLOW)/reports/4_skew/clock_skew_changes.tsv
eco-except: $(ECO_FLOW)/4_skew.odb
	scripts/eco_frozen_except.py $(ECO_CHANGES) $(ECO_SIGNOFF)
# the changed instances by stage and unit, for the run record
eco-report: $(ECO_FLOW)/4_skew.odb
	scripts/eco_change_table.py $(ECO_CHANGES) > $(ECO_FLOW)/changes_by_unit.rst

# floorplan and scan targets on the placed design, and the inputs on which the check must fail
check: $(FLOW_DIR)/7_placed.odb
	DB=$< SDC=$(SDC) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { grep -v '^pass' $(FLOW_DIR)/check_floorplan.log | tail -20; exit 1; }
	@grep -c '^pass' $(FLOW_DIR)/check_floorplan.log | xargs echo floorplan checks passed:
check-cases: $(FLOW_DIR)/7_placed.odb
	tests/cases/run_floorplan_cases.sh $< $(SDC) $(FLOW_DIR)/cases

timing: $(FLOW_DIR)/reports/placed_timing.rpt
$(FLOW_DIR)/reports/placed_timing.rpt: $(FLOW_DIR)/7_placed.odb flow/report_timing.tcl $(SDC)
	@mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ SDC=$(SDC) $(OPENROAD) flow/report_timing.tcl > $(FLOW_DIR)/reports/placed_timing.log 2>&1

image: runs/placed.png
runs/placed.png: $(FLOW_DIR)/7_placed.odb flow/layout_boxes.tcl flow/layout_image.py
	INPUT=$< OUTPUT=$(FLOW_DIR)/placed_boxes.txt $(OPENROAD) flow/layout_boxes.tcl > $(FLOW_DIR)/placed_boxes.log 2>&1
	klayout -zz -rd boxes=$(FLOW_DIR)/placed_boxes.txt -rd image=$@ -r flow/layout_image.py

routed-image: runs/routed.png
runs/routed.png: $(FLOW_DIR)/final.odb flow/layout_picture.tcl flow/layout_picture.py
	INPUT=$< OUTPUT=$(FLOW_DIR)/routed_boxes.txt $(OPENROAD) flow/layout_picture.tcl > $(FLOW_DIR)/routed_boxes.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/routed_boxes.log; exit 1; }
	klayout -zz -rd boxes=$(FLOW_DIR)/routed_boxes.txt -rd image=$@ -r flow/layout_picture.py

early: $(FLOW_DIR)/7_placed.odb $(REGFILE_LIBS)
	signoff run $(SIGNOFF) --early $<

# hand-off views: GDS, LEF abstract, Liberty at each corner, netlist, SPEF and the constraints by mode
# The timing models are written from each mode's constraints without set_driving_cell, because the model
# would otherwise count the port's driving cell into every arc.
VIEWS_DIR := build/views
ECO_VIEWS_DIR := $(ECO_DIR)/views
# $(1): the views' folder, $(2): the level's layout folder
define views
$(1)/vault_ctrl_shift_FF.lib: $(2)/final.gds flow/views.tcl $(SDC) constraints/vault_ctrl_shift.sdc
	@mkdir -p $(1)
	grep -v '^set_driving_cell' $(SDC) > $(1)/vault_ctrl_func_model.sdc
	grep -v '^set_driving_cell' constraints/vault_ctrl_shift.sdc > $(1)/vault_ctrl_shift_model.sdc
	for corner in SS TT FF; do \
	  INPUT=$(2)/final.odb CORNER=$$$$corner MODE=func SDC=$(1)/vault_ctrl_func_model.sdc OUTPUT_DIR=$(1) \
	    $(OPENROAD) flow/views.tcl > $(1)/views_func_$$$$corner.log 2>&1 \
	    || { tail -20 $(1)/views_func_$$$$corner.log; exit 1; }; \
	  INPUT=$(2)/final.odb CORNER=$$$$corner MODE=shift SDC=$(1)/vault_ctrl_shift_model.sdc \
	    SPEF=$(1)/vault_ctrl_$$$$corner.spef OUTPUT_DIR=$(1) \
	    $(OPENROAD) flow/views.tcl > $(1)/views_shift_$$$$corner.log 2>&1 \
	    || { tail -20 $(1)/views_shift_$$$$corner.log; exit 1; }; \
	done
	cp $(2)/final.gds $(1)/vault_ctrl.gds
	cp $(SDC) constraints/vault_ctrl_shift.sdc $(1)/
endef
$(eval $(call views,$(VIEWS_DIR),$(FLOW_DIR)))
$(eval $(call views,$(ECO_VIEWS_DIR),$(ECO_FLOW)))
views: views-frozen views-eco
views-frozen: $(VIEWS_DIR)/vault_ctrl_shift_FF.lib
views-eco: $(ECO_VIEWS_DIR)/vault_ctrl_shift_FF.lib
# the views check on each level, and its bad inputs on the frozen level's views
views-check: views
	@status=0; \
	scripts/check_views.sh --views $(VIEWS_DIR) --db $(FLOW_DIR)/final.odb --out build/views_check/frozen || status=1; \
	scripts/check_views.sh --views $(ECO_VIEWS_DIR) --db $(ECO_FLOW)/final.odb --out build/views_check/eco || status=1; \
	exit $$status
views-cases: views-frozen
	tests/cases/run_views_cases.sh $(VIEWS_DIR) $(FLOW_DIR)/final.odb

# the chains in the final database against the chain file
scan-check: $(FLOW_DIR)/final.odb
	DB=$< CHAINS=$(FLOW_DIR)/scan_chains.tsv $(OPENROAD) scripts/check_scan_chains.tcl > $(FLOW_DIR)/check_scan_chains.log 2>&1 \
	  || { tail -12 $(FLOW_DIR)/check_scan_chains.log; exit 1; }
	@grep '^pass' $(FLOW_DIR)/check_scan_chains.log

# gate-level scan shift through every chain and the four-state reset check, with their bad inputs
scan-sim: $(FLOW_DIR)/final.v
	scripts/scan_shift_sim.sh --netlist $< --chains $(FLOW_DIR)/scan_chains.tsv
scan-sim-bad: scan-sim-bad-si scan-sim-bad-lines
scan-sim-bad-si: $(FLOW_DIR)/final.v
	scripts/scan_shift_sim.sh --netlist $< --chains $(FLOW_DIR)/scan_chains.tsv --bad-case swap-si
scan-sim-bad-lines: $(FLOW_DIR)/final.v
	scripts/scan_shift_sim.sh --netlist $< --chains $(FLOW_DIR)/scan_chains.tsv --bad-case swap-lines
reset-x-sim: $(FLOW_DIR)/final.v
	scripts/reset_x_sim.sh --netlist $<
reset-x-rtl:
	scripts/reset_x_sim.sh --rtl
reset-x-bad:
	scripts/reset_x_sim.sh --rtl --bad-case no-reset

# the physical targets that sign-off does not measure, and the bad inputs on which that check must fail
physical: $(FLOW_DIR)/final.odb
	scripts/check_physical.sh $<
physical-cases: $(FLOW_DIR)/9_cts.odb
	tests/cases/run_physical_cases.sh $< build/physical/cases

# every level from the sources to the GDS, the whole sign-off run of both levels, the hand-off views and
# the project's own scripts, outside CI
# Each step runs even when one before it failed, so that every miss is known; the target fails if any did.
signoff: $(FLOW_DIR)/final.gds $(REGFILE_LIBS)
	@status=0; \
	signoff run $(SIGNOFF) --out build/signoff/vault_ctrl || status=1; \
	$(MAKE) --no-print-directory scan-check || status=1; \
	$(MAKE) --no-print-directory -j 3 scan-sim reset-x-sim reset-x-rtl || status=1; \
	$(MAKE) --no-print-directory -j 3 scan-sim-bad reset-x-bad || status=1; \
	scripts/check_physical.sh $(FLOW_DIR)/final.odb || status=1; \
	tests/cases/run_physical_cases.sh $(FLOW_DIR)/9_cts.odb build/physical/cases || status=1; \
	scripts/throughput_sweep.sh || status=1; \
	$(MAKE) --no-print-directory eco-final eco-except eco-report || status=1; \
	signoff run $(ECO_SIGNOFF) --out build/signoff/vault_ctrl_eco || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory views-cases || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
