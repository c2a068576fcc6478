# Partition flow

FDB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= openroad
PYTHON_EXE ?= python3

# Threads of each run
THREADS_bank ?= 7
THREADS_tree ?= 8

# Sources
SOURCES_bank ?= $(sort $(wildcard $(FDB_ROOT)/rtl/bank/*.sv)) $(sort $(wildcard $(FDB_ROOT)/rtl/common/*.sv))
SOURCES_tree ?= $(sort $(wildcard $(FDB_ROOT)/rtl/tree/*.sv)) $(sort $(wildcard $(FDB_ROOT)/rtl/common/*.sv))

# The platform overwrites DONT_USE_CELLS, so the whole list goes on make's
# command line. DFFHQx4 is added because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Stage targets
.PHONY: bank-synth bank-floorplan bank-macros bank-pdn bank-pins bank-global bank-scan bank-place bank-check bank-image
.PHONY: tree-synth tree-floorplan tree-macros tree-pdn tree-pins tree-global tree-scan tree-place tree-check tree-image
.PHONY: bank-cts bank-repair bank-grt bank-route bank-final bank-gds bank-views bank-signoff bank-route-image
.PHONY: tree-cts tree-repair tree-grt tree-route tree-final tree-gds tree-views tree-signoff tree-route-image

bank-synth: build/fdb_bank/1_synth.odb
bank-floorplan: build/fdb_bank/2_1_floorplan.odb
bank-macros: build/fdb_bank/2_2_macros.odb
bank-pdn: build/fdb_bank/2_3_pdn.odb
bank-pins: build/fdb_bank/2_4_pins.odb
bank-global: build/fdb_bank/3_1_global.odb
bank-scan: build/fdb_bank/3_2_scan.odb
bank-place: build/fdb_bank/3_3_place.odb

tree-synth: build/fdb_tree/1_synth.odb
tree-floorplan: build/fdb_tree/2_1_floorplan.odb
tree-macros: build/fdb_tree/2_2_macros.odb
tree-pdn: build/fdb_tree/2_3_pdn.odb
tree-pins: build/fdb_tree/2_4_pins.odb
tree-global: build/fdb_tree/3_1_global.odb
tree-scan: build/fdb_tree/3_2_scan.odb
tree-place: build/fdb_tree/3_3_place.odb

bank-cts: build/fdb_bank/4_1_cts.odb
bank-repair: build/fdb_bank/4_2_repair.odb
bank-grt: build/fdb_bank/5_1_grt.odb
bank-route: build/fdb_bank/5_2_route.odb
bank-final: build/fdb_bank/6_final.odb
bank-gds: build/fdb_bank/6_final.gds
bank-views: build/fdb_bank/fdb_bank.lef

tree-cts: build/fdb_tree/4_1_cts.odb
tree-repair: build/fdb_tree/4_2_repair.odb
tree-grt: build/fdb_tree/5_1_grt.odb
tree-route: build/fdb_tree/5_2_route.odb
tree-final: build/fdb_tree/6_final.odb
tree-gds: build/fdb_tree/6_final.gds
tree-views: build/fdb_tree/fdb_tree.lef

# Stamps
# A stamp holds the sha256 of a stage's input files and settings, and is
# rewritten only when they change, so a stage reruns on content, never on
# dates. Thread counts are left out, so a stage run at another count is not
# redone, although its placement and routes can then differ.
define write_stamp
	@mkdir -p $(@D)
	@{ cd $(FDB_ROOT) && sha256sum $(patsubst $(FDB_ROOT)/%,%,$(abspath $(1))); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

.PRECIOUS: build/fdb_%/1_synth.sha256 build/fdb_%/1_synth.odb build/fdb_%/1_synth.v

# Synthesis
build/fdb_%/1_synth.sha256: FORCE
	$(call write_stamp,$(SOURCES_$*) flow/$*/config.mk,dont_use $(SYNTH_DONT_USE))

build/fdb_%/1_synth.odb: build/fdb_%/1_synth.sha256
	@echo "fdb_$*: synthesis"
	rm -rf build/fdb_$*/orfs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(FDB_ROOT)/flow/$*/config.mk \
	  WORK_HOME=$(FDB_ROOT)/build/fdb_$*/orfs \
	  VERILOG_FILES="$(SOURCES_$*)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  NUM_CORES=$(THREADS_$*) \
	  synth
	cp build/fdb_$*/orfs/results/asap7/fdb_$*/base/1_2_yosys.v build/fdb_$*/1_synth.v
	cp build/fdb_$*/orfs/reports/asap7/fdb_$*/base/synth_stat.txt build/fdb_$*/1_synth_stat.txt
	cp build/fdb_$*/orfs/results/asap7/fdb_$*/base/1_synth.odb $@

build/fdb_%/1_synth.v: build/fdb_%/1_synth.odb ;

# OpenROAD stages
# Each stage reads the database of the one before it, and its own script in
# flow/common with the partition's settings of the same name. The stages
# that time the design also read the partition's constraints.
define openroad_stage
.PRECIOUS: build/fdb_%/$(2).sha256 build/fdb_%/$(2).odb
build/fdb_%/$(2).sha256: build/fdb_%/$(1).odb FORCE
	$$(call write_stamp,$$< $$(wildcard flow/common/partition.tcl flow/common/$(3).tcl flow/$$*/$(3).tcl) $$(if $(4),constraints/fdb_$$*.sdc))

build/fdb_%/$(2).odb: build/fdb_%/$(2).sha256
	@echo "fdb_$$*: $(3)"
	@mkdir -p build/fdb_$$*/logs build/fdb_$$*/reports
	PARTITION=$$* FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -threads $$(THREADS_$$*) -no_init -no_splash -exit \
	  -log build/fdb_$$*/logs/$(2).log flow/common/$(3).tcl
endef

$(eval $(call openroad_stage,1_synth,2_1_floorplan,floorplan,timed))
$(eval $(call openroad_stage,2_1_floorplan,2_2_macros,macros))
$(eval $(call openroad_stage,2_2_macros,2_3_pdn,pdn))
$(eval $(call openroad_stage,2_3_pdn,2_4_pins,pins))
$(eval $(call openroad_stage,2_4_pins,3_1_global,global,timed))
$(eval $(call openroad_stage,3_1_global,3_2_scan,scan))
$(eval $(call openroad_stage,3_2_scan,3_3_place,place,timed))
$(eval $(call openroad_stage,3_3_place,4_1_cts,cts,timed))
$(eval $(call openroad_stage,4_1_cts,4_2_repair,repair,timed))
$(eval $(call openroad_stage,4_2_repair,5_1_grt,global_route,timed))
$(eval $(call openroad_stage,5_1_grt,5_2_route,route))
$(eval $(call openroad_stage,5_2_route,6_final,final,timed))

.PRECIOUS: build/fdb_%/6_final.def
build/fdb_%/6_final.def: build/fdb_%/6_final.odb ;

# GDS
# KLayout reads the LEFs that its technology file names relative to the DEF,
# so the file is generated beside the DEF and streamed from there. Streamed
# from another folder, the GDS loses its vias with only a warning. The
# fakerams have no layout and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PRECIOUS: build/fdb_%/6_final.gds.sha256
build/fdb_%/6_final.gds.sha256: build/fdb_%/6_final.def FORCE
	$(call write_stamp,$<,gds $(notdir $(STREAM_LEFS) $(STREAM_GDS)))

build/fdb_%/6_final.gds: build/fdb_%/6_final.gds.sha256
	@echo "fdb_$*: gds"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/fdb_$*/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir build/fdb_$*
	cd build/fdb_$* && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fdb_$* -rd in_def=6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=6_final.gds \
	  -rd tech_file=klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/6_final_gds.log

# Views for the top
# The abstract and the netlist come from one session, and the Liberty and
# SPEF of each corner from a session of their own. Every file is a target of
# the one rule, so that make -j waits for all of them.
define partition_views
.PRECIOUS: build/fdb_$(1)/views.sha256
build/fdb_$(1)/views.sha256: build/fdb_$(1)/6_final.odb FORCE
	$$(call write_stamp,$$< flow/common/partition.tcl flow/common/abstract.tcl flow/common/views.tcl constraints/fdb_$(1).sdc)

PARTITION_VIEWS_$(1) := $$(foreach corner,slow fast typical,build/fdb_$(1)/fdb_$(1)_$$(corner).lib build/fdb_$(1)/fdb_$(1)_$$(corner).spef)
.PRECIOUS: build/fdb_$(1)/fdb_$(1).lef build/fdb_$(1)/fdb_$(1)_final.v $$(PARTITION_VIEWS_$(1))
build/fdb_$(1)/fdb_$(1).lef build/fdb_$(1)/fdb_$(1)_final.v $$(PARTITION_VIEWS_$(1)) &: build/fdb_$(1)/views.sha256
	@echo "fdb_$(1): views"
	PARTITION=$(1) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -threads $(THREADS_$(1)) -no_init -no_splash -exit \
	  -log build/fdb_$(1)/logs/abstract.log flow/common/abstract.tcl
	for corner in slow fast typical; do \
	  PARTITION=$(1) VIEW_CORNER=$$$$corner FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -threads $(THREADS_$(1)) -no_init -no_splash -exit \
	    -log build/fdb_$(1)/logs/views_$$$$corner.log flow/common/views.tcl; \
	done
endef

$(eval $(call partition_views,bank))
$(eval $(call partition_views,tree))

# Sign-off of the routed partitions
# A whole run takes tens of minutes: start it in the background, or narrow it
# with SIGNOFF_ARGS="--only timing,layout".
bank-signoff tree-signoff: %-signoff: build/fdb_%/6_final.gds build/fdb_%/1_synth.v
	signoff run signoff/fdb_$*.toml -j $(THREADS_$*) $(SIGNOFF_ARGS)

# Floorplan and scan targets on the placed database
bank-check tree-check: %-check: build/fdb_%/3_3_place.odb
	PARTITION=$* FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -threads 1 -no_init -no_splash -exit \
	  -log build/fdb_$*/logs/check_partition.log scripts/check_partition.tcl

# Layout pictures of the placed and routed partitions
bank-image tree-image: %-image: build/fdb_%/3_3_place.odb
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/common/layout_image.py build/fdb_$*/3_3_place.def doc/images/fdb_$*_place.png

bank-route-image tree-route-image: %-route-image: build/fdb_%/6_final.def
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/common/layout_image.py build/fdb_$*/6_final.def doc/images/fdb_$*_route.png
