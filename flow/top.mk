# Top level flow through placement

TOP_THREADS := 8
FLOW_HOME ?= /opt/orfs/flow

TOP_RTL := $(sort $(wildcard rtl/top/*.sv rtl/bank/*.sv rtl/tree/*.sv rtl/common/*.sv))
TOP_PARTITION_RTL := $(sort $(wildcard rtl/bank/*.sv rtl/tree/*.sv rtl/common/*.sv))
TOP_SDC := constraints/crinoid_fdb.sdc
TOP_SETTINGS := flow/top/settings.tcl

# Partition views: those written from the routed partitions, or budget
# abstracts at the planned sizes, which let CI place the top without routing
# the partitions. Each kind builds in a folder of its own.
TOP_PARTITION_VIEWS ?= routed
ifeq ($(TOP_PARTITION_VIEWS),routed)
TOP_BUILD := build/crinoid_fdb
TOP_BANK_LEF := build/fdb_bank/fdb_bank.lef
TOP_BANK_LIB_SLOW := build/fdb_bank/fdb_bank_slow.lib
TOP_BANK_LIB_FAST := build/fdb_bank/fdb_bank_fast.lib
TOP_TREE_LEF := build/fdb_tree/fdb_tree.lef
TOP_TREE_LIB_SLOW := build/fdb_tree/fdb_tree_slow.lib
TOP_TREE_LIB_FAST := build/fdb_tree/fdb_tree_fast.lib
else
TOP_BUILD := build/crinoid_fdb_budget
TOP_BANK_LEF := $(TOP_BUILD)/abstracts/fdb_bank.lef
TOP_BANK_LIB_SLOW := $(TOP_BUILD)/abstracts/fdb_bank.lib
TOP_BANK_LIB_FAST := $(TOP_BANK_LIB_SLOW)
TOP_TREE_LEF := $(TOP_BUILD)/abstracts/fdb_tree.lef
TOP_TREE_LIB_SLOW := $(TOP_BUILD)/abstracts/fdb_tree.lib
TOP_TREE_LIB_FAST := $(TOP_TREE_LIB_SLOW)
endif
# Synthesis works in a folder of the build, one for each kind of view
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/crinoid_fdb/base
TOP_VIEWS := $(sort $(TOP_BANK_LEF) $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST) \
                    $(TOP_TREE_LEF) $(TOP_TREE_LIB_SLOW) $(TOP_TREE_LIB_FAST))

TOP_ENV := env -u SIGNOFF_MODE FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) \
  BANK_LEF=$(TOP_BANK_LEF) BANK_LIB_SLOW=$(TOP_BANK_LIB_SLOW) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) \
  TREE_LEF=$(TOP_TREE_LEF) TREE_LIB_SLOW=$(TOP_TREE_LIB_SLOW) TREE_LIB_FAST=$(TOP_TREE_LIB_FAST)
TOP_OPENROAD := $(TOP_ENV) openroad -no_init -threads $(TOP_THREADS) -exit

# Rewrite a stage's hash file only when the content of its inputs changes, so
# that make reruns the stage on content and not on dates.
define top_hash
	@mkdir -p $(@D)
	@{ echo "views $(TOP_PARTITION_VIEWS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "top: inputs of $(basename $(@F)) changed"; fi
endef

# Run one openroad stage with its log
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: $(1)"
	@$(TOP_OPENROAD) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@grep -h "^$(1):" $(TOP_BUILD)/logs/$(1).log || true
endef

.PHONY: top-gds top-signoff top-cts top-chains top-repair top-grt top-route top-eco top-final top-picture-final
.PHONY: top-force top-synth top-abstracts top-floorplan top-partitions top-pins \
        top-keepout top-pdn top-scan top-place top-report top-picture check-top \
        check-top-selftest top-early

top-force:

# Synthesis
TOP_SYNTH_INPUTS := flow/top.mk flow/top/config.mk $(TOP_RTL)
$(TOP_BUILD)/stamps/synth.hash: $(TOP_SYNTH_INPUTS) top-force
	$(call top_hash,$(TOP_SYNTH_INPUTS))

# OpenSTA reads no parameters, and slang hands the black boxes their
# localparams and loop variables as parameters: drop them from the partitions'
# instances, which override none.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth.hash
	@echo "top: synthesis"
	@rm -rf $(TOP_ORFS)
	@$(TOP_ENV) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/top/config.mk) \
	  WORK_HOME=$(abspath $(TOP_ORFS)) NUM_CORES=$(TOP_THREADS) $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v \
	  > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	@sed -E '/^  fdb_(bank|tree) #\($$/,/^  \) /{/^  fdb_/s/ #\($$//;/^    \./d;s/^  \) /  /}' \
	  $(TOP_ORFS_RESULTS)/1_2_yosys.v > $@
	@grep -E "^ +[0-9]+ +[0-9.E+]+ cells$$" $(TOP_ORFS)/reports/asap7/crinoid_fdb/base/synth_stat.txt | \
	  sed 's/^ */top: synthesized cells and area: /'

top-synth: $(TOP_BUILD)/synth.v

# Budget abstracts of the partitions
TOP_ABSTRACT_INPUTS := flow/top/abstracts.tcl $(TOP_SETTINGS) $(TOP_PARTITION_RTL)
$(TOP_BUILD)/stamps/abstracts.hash: $(TOP_ABSTRACT_INPUTS) top-force
	$(call top_hash,$(TOP_ABSTRACT_INPUTS))

$(TOP_BUILD)/abstracts/fdb_bank.lef $(TOP_BUILD)/abstracts/fdb_bank.lib \
$(TOP_BUILD)/abstracts/fdb_tree.lef $(TOP_BUILD)/abstracts/fdb_tree.lib &: $(TOP_BUILD)/stamps/abstracts.hash
	@echo "top: abstracts"
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_ENV) PARTITION_RTL="$(TOP_PARTITION_RTL)" yosys -q -c flow/top/abstracts.tcl \
	  > $(TOP_BUILD)/logs/abstracts.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/abstracts.log; exit 1; }
	@grep -h "^abstracts:" $(TOP_BUILD)/logs/abstracts.log

top-abstracts: $(TOP_BUILD)/abstracts/fdb_bank.lef

# Floorplan: outline, rows and tracks
TOP_FLOORPLAN_INPUTS := flow/top/floorplan.tcl $(TOP_SETTINGS) $(TOP_BUILD)/synth.v $(TOP_BANK_LEF) $(TOP_TREE_LEF)
$(TOP_BUILD)/stamps/floorplan.hash: $(TOP_FLOORPLAN_INPUTS) top-force
	$(call top_hash,$(TOP_FLOORPLAN_INPUTS))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan.hash
	$(call top_stage,floorplan)

top-floorplan: $(TOP_BUILD)/floorplan.odb

# Later stages each read the database of the one before
TOP_STAGES := partitions pins keepout pdn scan place cts chains repair grt route eco final
TOP_PREVIOUS_partitions := floorplan
TOP_PREVIOUS_pins := partitions
TOP_PREVIOUS_keepout := pins
TOP_PREVIOUS_pdn := keepout
TOP_PREVIOUS_scan := pdn
TOP_PREVIOUS_place := scan
TOP_PREVIOUS_cts := placed
TOP_PREVIOUS_chains := cts
TOP_PREVIOUS_repair := chains
TOP_PREVIOUS_grt := repair
TOP_PREVIOUS_route := grt
TOP_PREVIOUS_eco := route
TOP_PREVIOUS_final := eco
TOP_EXTRA_place := flow/top/timing.tcl $(TOP_SDC) $(TOP_VIEWS)
TOP_EXTRA_cts := flow/top/timing.tcl flow/top/clock.tcl flow/top/channel.tcl $(TOP_SDC) $(TOP_VIEWS)
TOP_EXTRA_chains := $(TOP_EXTRA_cts)
TOP_EXTRA_repair := $(TOP_EXTRA_cts)
TOP_EXTRA_grt := $(TOP_EXTRA_cts)
TOP_EXTRA_eco := $(TOP_EXTRA_cts)
TOP_EXTRA_final := $(TOP_EXTRA_cts)

define top_stage_rules
TOP_$(1)_INPUTS := flow/top/$(1).tcl $(TOP_SETTINGS) $(TOP_BUILD)/$(TOP_PREVIOUS_$(1)).odb \
  $(TOP_BUILD)/floorplan_plan.tcl $(TOP_EXTRA_$(1))
$(TOP_BUILD)/stamps/$(1).hash: $$(TOP_$(1)_INPUTS) top-force
	$$(call top_hash,$$(TOP_$(1)_INPUTS))
$(TOP_BUILD)/$(if $(filter place,$(1)),placed,$(1)).odb: $(TOP_BUILD)/stamps/$(1).hash
	$$(call top_stage,$(1))
top-$(1): $(TOP_BUILD)/$(if $(filter place,$(1)),placed,$(1)).odb
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage_rules,$(stage))))

$(TOP_BUILD)/floorplan_plan.tcl: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb

# GDS of the top with the partitions' own layouts merged in
# KLayout reads the LEFs that its technology file names relative to the DEF,
# so the file is generated beside the DEF. The fakerams have no layout and
# stay empty cells.
TOP_STREAM_LEFS := $(STREAM_LEFS) $(abspath $(TOP_BANK_LEF) $(TOP_TREE_LEF))
TOP_STREAM_GDS := $(STREAM_GDS) $(abspath build/fdb_bank/6_final.gds build/fdb_tree/6_final.gds)
$(TOP_BUILD)/stamps/gds.hash: $(TOP_BUILD)/final.def build/fdb_bank/6_final.gds build/fdb_tree/6_final.gds top-force
	$(call top_hash,$(TOP_BUILD)/final.def build/fdb_bank/6_final.gds build/fdb_tree/6_final.gds $(TOP_BANK_LEF) $(TOP_TREE_LEF))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds.hash
	@echo "top: gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_STREAM_LEFS) --reference-dir $(TOP_BUILD)
	@cd $(TOP_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=crinoid_fdb -rd in_def=final.def \
	  -rd in_files="$(TOP_STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=final.gds \
	  -rd tech_file=klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }

top-gds: $(TOP_BUILD)/final.gds

# Sign-off of the top; a whole run takes about an hour
top-signoff: $(TOP_BUILD)/final.gds $(TOP_BUILD)/synth.v
	signoff run signoff/crinoid_fdb.toml -j 8 $(SIGNOFF_ARGS)

# Timing of the placed top in the flow's mode and both sign-off modes
top-report: $(TOP_BUILD)/placed.odb
	@for mode in flow func shift; do \
	  REPORT_MODE=$$mode $(TOP_OPENROAD) flow/top/report.tcl > $(TOP_BUILD)/logs/report_$$mode.log 2>&1 || \
	    { tail -20 $(TOP_BUILD)/logs/report_$$mode.log; exit 1; }; \
	  grep -h "^report:" $(TOP_BUILD)/logs/report_$$mode.log; \
	done

# Layout picture for the documents, generated from the placed database
top-picture: $(TOP_BUILD)/placed.odb
	@$(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -threads 1 -exit flow/top/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }
	@grep -h "^picture:" $(TOP_BUILD)/logs/picture.log

# Routed picture, with the signal wires, from the final database
top-picture-final: $(TOP_BUILD)/final.odb
	@$(TOP_ENV) PICTURE_ODB=$(TOP_BUILD)/final.odb PICTURE_WIRES=1 PICTURE=doc/images/crinoid_fdb_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads 1 -exit flow/top/picture.tcl \
	  > $(TOP_BUILD)/logs/picture_final.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture_final.log; exit 1; }
	@grep -h "^picture:" $(TOP_BUILD)/logs/picture_final.log

# Floorplan targets
TOP_CHECK_ODB ?= $(TOP_BUILD)/placed.odb
check-top: $(TOP_CHECK_ODB)
	@$(TOP_ENV) CHECK_ODB=$(TOP_CHECK_ODB) openroad -no_init -threads 1 -exit scripts/check_top.tcl

check-top-selftest: $(TOP_BUILD)/placed.odb
	@$(TOP_ENV) bash scripts/check_top_selftest.sh

# Constraints and taps before routing
top-early: $(TOP_BUILD)/synth.v
	signoff run signoff/crinoid_fdb.toml --early $(TOP_BUILD)/synth.v

# Supply feed points for the IR runs: the top's bumps, and the vias that the
# top's grid drops on each partition, written into signoff/
top-sources: $(TOP_BUILD)/pdn.odb
	SOURCES_ODB=$(TOP_BUILD)/pdn.odb openroad -no_init -no_splash -threads 1 -exit scripts/partition_sources.tcl
