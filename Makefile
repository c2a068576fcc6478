# Crinoid-FDB build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test ci bench mutants coverage early early-bank early-tree early-top \
        four-state handshake-sweep handshake-sweep-selftest fifo-equiv fifo-equiv-selftest fres-valid-cone fres-valid-cone-selftest bank-spare-bits bank-spare-bits-selftest short-edges-selftest checks flow-place signoff clean

all: flow-place

# Checks run on every landing
test: ci

ci:
	bash scripts/ci.sh

# Function
bench:
	signoff run signoff/crinoid_fdb.toml --only lock,design,bench,mutants

coverage:
	signoff run signoff/crinoid_fdb.toml --only coverage

four-state:
	bash scripts/four_state.sh

handshake-sweep:
	bash scripts/handshake_sweep.sh

handshake-sweep-selftest:
	bash scripts/handshake_sweep.sh --selftest

# New FIFO against its previous RTL, cycle by cycle
fifo-equiv:
	bash scripts/fifo_equiv.sh

# Run the same bench on broken copies of the FIFO, which must fail
fifo-equiv-selftest:
	bash scripts/fifo_equiv.sh --selftest

# Structural proof that no top output reads the tree's fres_valid
fres-valid-cone:
	yosys -q tests/fres_valid_cone.ys
	@echo "fres-valid-cone: PASS, no output of crinoid_fdb is in the fan-out of u_tree.fres_valid_q"

# Run the same search from a register that the top reads, which must fail
fres-valid-cone-selftest:
	@mkdir -p build/fres_valid_cone
	sed 's/w:u_tree\.fres_valid_q/w:u_tree.fres_svc_valid_q/' tests/fres_valid_cone.ys > build/fres_valid_cone/bad.ys
	@if yosys -q build/fres_valid_cone/bad.ys > build/fres_valid_cone/bad.log 2>&1; then \
	  echo "fres-valid-cone-selftest: FAIL, the search passed on a register that reaches res_data"; exit 1; \
	elif grep -q "Assertion failed" build/fres_valid_cone/bad.log; then \
	  echo "fres-valid-cone-selftest: PASS, the search fails on a register that reaches an output"; \
	else \
	  tail -5 build/fres_valid_cone/bad.log; echo "fres-valid-cone-selftest: FAIL, yosys stopped for another reason"; exit 1; \
	fi

# Fan-out proof that the bank's spare result bits reach no bank output
bank-spare-bits:
	@mkdir -p build/bank_spare_bits
	yosys -q -l build/bank_spare_bits/proof.log tests/bank_spare_bits.ys

# Start the first cone from a lane bit that rsp_src reads, which must fail
bank-spare-bits-selftest:
	@mkdir -p build/bank_spare_bits
	sed 's/^select -set cone6 w:s6_row?29? %co\*$$/select -set cone6 w:u_decision.found_lane?0? %co*/' \
	  tests/bank_spare_bits.ys > build/bank_spare_bits/bad.ys
	@grep -q "set cone6 w:u_decision" build/bank_spare_bits/bad.ys
	@if yosys -q build/bank_spare_bits/bad.ys > build/bank_spare_bits/bad.log 2>&1; then \
	  echo "bank-spare-bits-selftest: FAIL, the proof passed on a bit that reaches rsp_src"; exit 1; \
	elif grep -q "Assertion failed: selection is not empty: @cone6" build/bank_spare_bits/bad.log; then \
	  echo "bank-spare-bits-selftest: PASS, the proof fails on a bit that reaches an output"; \
	else \
	  tail -5 build/bank_spare_bits/bad.log; echo "bank-spare-bits-selftest: FAIL, yosys stopped for another reason"; exit 1; \
	fi

# Run the short-edge deck on written cases, each bad one of which must fail
short-edges-selftest:
	bash scripts/short_edges_selftest.sh

# Constraints of every level before routing
early: early-bank early-tree early-top

early-bank: build/fdb_bank/3_3_place.odb
	signoff run signoff/fdb_bank.toml --early build/fdb_bank/3_3_place.odb

early-tree: build/fdb_tree/3_3_place.odb
	signoff run signoff/fdb_tree.toml --early build/fdb_tree/3_3_place.odb

early-top: top-early

# Placement of every level
flow-place: bank-place tree-place top-place

# Every level to GDS, its whole sign-off run, then the own checks
# Each level's sign-off run starts as soon as that level and its views are
# built, so the partitions' runs go beside the top's flow. Their thread
# counts, with the flows', stay within 15 cores: the bank and tree flows take
# 7 and 8, then their sign-off runs 3 each beside the top's 8. Every step
# runs, and the target fails unless every level's verdict is PASS and every
# own check passed.
SIGNOFF_JOBS_fdb_bank := 3
SIGNOFF_JOBS_fdb_tree := 3
SIGNOFF_JOBS_crinoid_fdb := 8
SIGNOFF_VERDICTS := build/signoff_verdicts
SIGNOFF_CHECKS := scan-shift flat-timing check-vt-share four-state check-top
SIGNOFF_CHECK_ARGS_check-top := TOP_CHECK_ODB=build/crinoid_fdb/final.odb

signoff:
	@rm -rf $(SIGNOFF_VERDICTS); mkdir -p $(SIGNOFF_VERDICTS)
	@echo "signoff: started $$(date -u +%FT%TZ)" | tee $(SIGNOFF_VERDICTS)/times.txt
	@$(MAKE) --no-print-directory -j4 -k $(SIGNOFF_VERDICTS)/crinoid_fdb.verdict || true
	@for check in $(SIGNOFF_CHECKS); do \
	  start=$$(date +%s); \
	  args=""; \
	  $(foreach check,$(SIGNOFF_CHECKS),if [ $$check = $(check) ]; then args="$(SIGNOFF_CHECK_ARGS_$(check))"; fi; ) \
	  echo "signoff: make $$check $$args" >> $(SIGNOFF_VERDICTS)/times.txt; \
	  if $(MAKE) --no-print-directory $$check $$args > $(SIGNOFF_VERDICTS)/$$check.log 2>&1; \
	  then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict" > $(SIGNOFF_VERDICTS)/$$check.verdict; \
	  echo "signoff: $$check $$verdict, $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_VERDICTS)/times.txt; \
	done
	@echo "signoff: ended $$(date -u +%FT%TZ)" | tee -a $(SIGNOFF_VERDICTS)/times.txt
	@failed=""; \
	for level in fdb_bank fdb_tree crinoid_fdb $(SIGNOFF_CHECKS); do \
	  verdict=$$(cat $(SIGNOFF_VERDICTS)/$$level.verdict 2>/dev/null || true); \
	  [ "$$verdict" = PASS ] || failed="$$failed $$level ($${verdict:-no verdict})"; \
	done; \
	echo "signoff: failed:$${failed:- none}"; [ -z "$$failed" ]

# One level's sign-off run, with the times of its build and its run
# The verdict is the word of the run's own SIGNOFF line: signoff exits 0 on
# OPEN and PARTIAL as well as on PASS, so its exit status is not the verdict.
# A run that prints no SIGNOFF line, or whose exit status disagrees with a
# PASS line, records FAIL.
define signoff_level
$(SIGNOFF_VERDICTS)/$(1).verdict: $(2)
	@echo "signoff: $(1) built $$$$(date -u +%FT%TZ)" | tee -a $(SIGNOFF_VERDICTS)/times.txt
	@start=$$$$(date +%s); \
	status=0; signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) > $(SIGNOFF_VERDICTS)/$(1).log 2>&1 || status=$$$$?; \
	line=$$$$(grep -E "^SIGNOFF [A-Z]+ " $(SIGNOFF_VERDICTS)/$(1).log | tail -1 || true); \
	verdict=$$$$(echo "$$$$line" | awk '{print $$$$2}'); \
	if [ -z "$$$$line" ]; then line="no SIGNOFF line (exit $$$$status)"; verdict=FAIL; fi; \
	if [ "$$$$verdict" = PASS ] && [ $$$$status -ne 0 ]; then verdict=FAIL; fi; \
	echo "$$$$verdict" > $$@; \
	echo "signoff: $(1) sign-off run: $$$$line" | tee -a $(SIGNOFF_VERDICTS)/times.txt; \
	echo "signoff: $(1) sign-off run recorded $$$$verdict (exit $$$$status), $$$$(( $$$$(date +%s) - start )) s" | tee -a $(SIGNOFF_VERDICTS)/times.txt
endef
$(eval $(call signoff_level,fdb_bank,build/fdb_bank/6_final.gds build/fdb_bank/fdb_bank.lef))
$(eval $(call signoff_level,fdb_tree,build/fdb_tree/6_final.gds build/fdb_tree/fdb_tree.lef))
$(eval $(call signoff_level,crinoid_fdb,build/crinoid_fdb/final.gds build/crinoid_fdb/synth.v \
  $(SIGNOFF_VERDICTS)/fdb_bank.verdict $(SIGNOFF_VERDICTS)/fdb_tree.verdict))

include flow/partitions.mk
include flow/top.mk
include flow/flat.mk
include flow/scan.mk
include flow/handoff.mk
include flow/eco.mk
include model/murphi/model.mk
