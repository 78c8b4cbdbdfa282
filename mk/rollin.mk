# Proofs of the policy lock rolled into the RTL

RELEASE_COMMIT := bdc587b
RELEASE_FLOW_COMMIT := f290676
RELEASE_THREADS := 8
ROLLIN_BUILD := $(BUILD)/rollin
RELEASE_SOURCE := $(ROLLIN_BUILD)/release/source
RELEASE_FLOW_SOURCE := $(ROLLIN_BUILD)/release_flow/source
ROLLIN_OWN_BUILD := $(ROLLIN_BUILD)/release/build
ROLLIN_RESULTS := $(ROLLIN_BUILD)/results.txt

# Name a finished build of release 1.4 to skip the rebuild, and another to compare it with
RELEASE_BUILD ?= $(ROLLIN_OWN_BUILD)
RELEASE_REFERENCE ?=

# Every proof starts from the fabric reset
ROLLIN_RESETS ?= $(TOP_RESETS)

.PHONY: rollin-proofs rollin-proofs-bad rollin-source rollin-release rollin-release-check \
        rollin-release-clean rollin-compare rollin-patched rollin-rtl rollin-rtl-reverse rollin-eco \
        rollin-results rollin-bad-rtl rollin-rtl-bad rollin-eco-bad rollin-release-check-bad rollin-compare-bad
.NOTPARALLEL: rollin-proofs rollin-proofs-bad

rollin-proofs: rollin-results rollin-release-check rollin-release $(if $(RELEASE_REFERENCE),rollin-compare) \
  rollin-rtl rollin-rtl-reverse rollin-eco
	@echo "rollin: results"
	@cat $(ROLLIN_RESULTS)
	@! grep -q " FAIL " $(ROLLIN_RESULTS)

rollin-results:
	@mkdir -p $(ROLLIN_BUILD)/logs
	@rm -f $(ROLLIN_RESULTS)

# Unpack a commit once: commit, folder
# Its files keep the dates of their first unpacking, since a new date on a script would rerun
# the stages behind it.
define unpack_commit
$(2)/.commit:
	@echo "rollin: unpacking $(1) into $(2)"
	@rm -rf $(2) && mkdir -p $(2)
	@git archive $(1) | tar -x -C $(2)
	@git rev-parse $(1) > $$@
endef

$(eval $(call unpack_commit,$(RELEASE_COMMIT),$(RELEASE_SOURCE)))
$(eval $(call unpack_commit,$(RELEASE_FLOW_COMMIT),$(RELEASE_FLOW_SOURCE)))

rollin-source: $(RELEASE_SOURCE)/.commit

# Check that the release commit builds what the flow commit does
# Outside mk/, only the README, the documents, the run records and sign-off's files may differ.
# The make files count by the commands that make flow eco would run in an empty build.
ROLLIN_DRY_BUILD := /nonexistent/rollin_dry_build

rollin-release-check: $(RELEASE_SOURCE)/.commit $(RELEASE_FLOW_SOURCE)/.commit
	@echo "rollin: files changed from $(RELEASE_FLOW_COMMIT) to $(RELEASE_COMMIT)"
	@git diff --name-only $(RELEASE_FLOW_COMMIT) $(RELEASE_COMMIT) | sed 's/^/  /'
	@read_files=$$(git diff --name-only $(RELEASE_FLOW_COMMIT) $(RELEASE_COMMIT) | \
	  grep -Ev '^(README\.md|doc/|runs/|signoff/|mk/)'); \
	if [ -n "$$read_files" ]; then echo "rollin: FAIL, the build reads changed files: $$read_files"; exit 1; fi
	@for source in $(RELEASE_FLOW_SOURCE) $(RELEASE_SOURCE); do \
	  real=$$(readlink -f $$source); \
	  ( cd $$source && env -u MAKEFLAGS -u MFLAGS $(MAKE) -n -B flow eco BUILD=$(ROLLIN_DRY_BUILD) THREADS=$(RELEASE_THREADS) ) \
	    > $$source.dry_run_raw.txt 2>&1 || { tail -5 $$source.dry_run_raw.txt; exit 1; }; \
	  sed "s#$$real#SOURCE#g" $$source.dry_run_raw.txt > $$source.dry_run.txt; \
	done
	@lines=$$(wc -l < $(RELEASE_SOURCE).dry_run.txt); \
	if cmp -s $(RELEASE_FLOW_SOURCE).dry_run.txt $(RELEASE_SOURCE).dry_run.txt && [ $$lines -gt 100 ]; then \
	  echo "rollin: make flow eco runs the same $$lines command lines at both commits"; \
	  echo "release_check PASS 0 s" >> $(ROLLIN_RESULTS); \
	else \
	  diff $(RELEASE_FLOW_SOURCE).dry_run.txt $(RELEASE_SOURCE).dry_run.txt | head -20; \
	  echo "rollin: FAIL, make flow eco differs between the commits ($$lines lines)"; \
	  echo "release_check FAIL 0 s" >> $(ROLLIN_RESULTS); exit 1; \
	fi

# Rebuild release 1.4 as its sign-off built it, the flow first
# The thread count is the release's, since it changes the layouts. make eco alone stops at the
# ECO stage, which reads the top's extraction that only make flow writes.
$(ROLLIN_OWN_BUILD)/eco.ok: $(RELEASE_SOURCE)/.commit
	@mkdir -p $(ROLLIN_OWN_BUILD)
	@ln -sfn $$(readlink -f $(ROLLIN_OWN_BUILD)) $(RELEASE_SOURCE)/build
	@for goal in flow eco; do \
	  echo "rollin: make $$goal THREADS=$(RELEASE_THREADS) in $(RELEASE_SOURCE), log $(ROLLIN_BUILD)/release/make_$$goal.log"; \
	  start=$$(date +%s); \
	  ( cd $(RELEASE_SOURCE) && env -u MAKEFLAGS -u MFLAGS timeout 3h $(MAKE) $$goal BUILD=build THREADS=$(RELEASE_THREADS) ) \
	    > $(ROLLIN_BUILD)/release/make_$$goal.log 2>&1; status=$$?; \
	  echo "rollin: make $$goal exit $$status after $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] || { tail -20 $(ROLLIN_BUILD)/release/make_$$goal.log; exit 1; }; \
	done
	@touch $@

ifeq ($(RELEASE_BUILD),$(ROLLIN_OWN_BUILD))
rollin-release: $(ROLLIN_OWN_BUILD)/eco.ok
else
rollin-release:
	@echo "rollin: release 1.4 taken from $(RELEASE_BUILD), not rebuilt"
	@test -f $(RELEASE_BUILD)/eco/noc_top_eco.v || { echo "rollin: FAIL, no ECO netlist in $(RELEASE_BUILD)"; exit 1; }
endif

rollin-release-clean:
	rm -rf $(ROLLIN_BUILD)/release

# Compare the release build with another by content
RELEASE_COMPARED := tile/synth/noc_tile.v tile/noc_tile_final.v tile/finish.def tile/noc_tile.spef \
  tile/views/noc_tile.lef tile/noc_tile.gds top/synth/noc_top.v top/noc_top_final.v top/finish.def \
  top/noc_top.spef top/noc_top.gds eco/synth/noc_top.v eco/noc_top_eco.v eco/lock.def \
  eco/noc_top_eco.spef eco/noc_top_eco.gds

rollin-compare: rollin-release
	@test -n "$(RELEASE_REFERENCE)" || { echo "rollin-compare: name the other build as RELEASE_REFERENCE"; exit 1; }
	@start=$$(date +%s); \
	$(PYTHON) scripts/release_sums.py $(RELEASE_BUILD) $(RELEASE_REFERENCE) $(RELEASE_COMPARED) \
	  | tee $(ROLLIN_BUILD)/logs/compare.log; status=$${PIPESTATUS[0]}; \
	echo "compare $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) $$(( $$(date +%s) - start )) s" >> $(ROLLIN_RESULTS); \
	exit $$status

# Patch release 1.4's RTL as make eco does
# The patched tree must hold the same files as rtl/, so that both lists are read alike.
PATCHED_BUILD := $(ROLLIN_BUILD)/patched
PATCHED_RTL := $(patsubst rtl/%,$(PATCHED_BUILD)/rtl/%,$(RTL_FILES))

$(PATCHED_BUILD)/.commit:
	@echo "rollin: release 1.4's RTL with eco/policy_lock_rtl.patch in $(PATCHED_BUILD)"
	@rm -rf $(PATCHED_BUILD) && mkdir -p $(PATCHED_BUILD)
	@git archive $(RELEASE_COMMIT) rtl eco/policy_lock_rtl.patch | tar -x -C $(PATCHED_BUILD)
	@patch -s -d $(PATCHED_BUILD) -p1 < $(PATCHED_BUILD)/eco/policy_lock_rtl.patch
	@diff <(cd rtl && ls *.sv) <(cd $(PATCHED_BUILD)/rtl && ls *.sv) || \
	  { echo "rollin: FAIL, the patched tree holds other files than rtl/"; exit 1; }
	@git rev-parse $(RELEASE_COMMIT) > $@

rollin-patched: $(PATCHED_BUILD)/.commit

# Run one proof and keep its log and result: name, command
define rollin_proof
@echo "rollin: $(1)"
start=$$(date +%s); \
( $(2) ) 2>&1 | tee $(ROLLIN_BUILD)/logs/$(1).log; status=$${PIPESTATUS[0]}; \
echo "$(1) $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) $$(( $$(date +%s) - start )) s" >> $(ROLLIN_RESULTS); \
exit $$status
endef

# Main's top RTL against the patched RTL, each way
# Both start from the fabric reset, since the patch's guarded-word mark matches the address
# register only once the reset has cleared both. The hints state that relation.
rollin-rtl: $(PATCHED_BUILD)/.commit
	@mkdir -p $(ROLLIN_BUILD)/logs
	$(call rollin_proof,rtl,$(call design_equivalence_check,noc_top,$(LOGIC_RTL),--candidate-rtl $(PATCHED_RTL),$(ROLLIN_BUILD)/rtl,$(TOP_CLOCKS),$(FUNCTIONAL_MODE),noc_tile d2d_phy,equivalent,$(ROLLIN_RESETS),tools/hints/lock_mark_rtl.lec))

rollin-rtl-reverse: $(PATCHED_BUILD)/.commit
	@mkdir -p $(ROLLIN_BUILD)/logs
	$(call rollin_proof,rtl_reverse,$(call design_equivalence_check,noc_top,$(PATCHED_RTL),--candidate-rtl $(LOGIC_RTL),$(ROLLIN_BUILD)/rtl_reverse,$(TOP_CLOCKS),$(FUNCTIONAL_MODE),noc_tile d2d_phy,equivalent,$(ROLLIN_RESETS),tools/hints/lock_mark_rtl_golden.lec))

# Release 1.4's ECO netlist against main's top RTL
# The 19 spare flops that the ECO left unused keep no partner, which the proof allows since
# nothing reads them.
rollin-eco: rollin-release
	@mkdir -p $(ROLLIN_BUILD)/logs
	$(call rollin_proof,eco,$(call design_equivalence_check,noc_top,$(LOGIC_RTL),--netlist $(RELEASE_BUILD)/eco/noc_top_eco.v,$(ROLLIN_BUILD)/eco,$(TOP_CLOCKS),$(FUNCTIONAL_MODE),noc_tile d2d_phy,equivalent,$(ROLLIN_RESETS),tools/hints/lock_mark_eco.lec))

# Show both proofs failing against main's RTL with the lock gate removed
ROLLIN_BAD_RTL := $(patsubst rtl/%,$(ROLLIN_BUILD)/bad/rtl/%,$(RTL_FILES))
ROLLIN_BAD_EDIT := s/assign guarded_write = data_write \&\& !lock;/assign guarded_write = data_write;/

rollin-bad-rtl:
	@rm -rf $(ROLLIN_BUILD)/bad && mkdir -p $(ROLLIN_BUILD)/bad $(ROLLIN_BUILD)/logs
	@cp -r rtl $(ROLLIN_BUILD)/bad/
	@sed -i '$(ROLLIN_BAD_EDIT)' $(ROLLIN_BUILD)/bad/rtl/noc_control.sv
	@if cmp -s rtl/noc_control.sv $(ROLLIN_BUILD)/bad/rtl/noc_control.sv; then \
	  echo "rollin-bad: the edit changed nothing"; exit 1; fi
	@echo "rollin-bad: noc_control with the lock gate removed:"
	@diff rtl/noc_control.sv $(ROLLIN_BUILD)/bad/rtl/noc_control.sv | sed 's/^/  /' || true

rollin-rtl-bad: rollin-bad-rtl $(PATCHED_BUILD)/.commit
	$(call rollin_proof,rtl_bad,$(call design_equivalence_check,noc_top,$(ROLLIN_BAD_RTL),--candidate-rtl $(PATCHED_RTL),$(ROLLIN_BUILD)/rtl_bad,$(TOP_CLOCKS),$(FUNCTIONAL_MODE),noc_tile d2d_phy,different,$(ROLLIN_RESETS),tools/hints/lock_mark_rtl.lec))

rollin-eco-bad: rollin-bad-rtl rollin-release
	$(call rollin_proof,eco_bad,$(call design_equivalence_check,noc_top,$(ROLLIN_BAD_RTL),--netlist $(RELEASE_BUILD)/eco/noc_top_eco.v,$(ROLLIN_BUILD)/eco_bad,$(TOP_CLOCKS),$(FUNCTIONAL_MODE),noc_tile d2d_phy,different,$(ROLLIN_RESETS),tools/hints/lock_mark_eco.lec))

# Show the release check failing against a commit whose RTL differs
rollin-release-check-bad: $(RELEASE_SOURCE)/.commit $(RELEASE_FLOW_SOURCE)/.commit
	@if $(MAKE) --no-print-directory rollin-release-check RELEASE_FLOW_COMMIT=ba3119c \
	    ROLLIN_RESULTS=$(ROLLIN_BUILD)/logs/release_check_bad.txt > $(ROLLIN_BUILD)/logs/release_check_bad.log 2>&1; then \
	  echo "rollin-bad: the release check passed against ba3119c"; echo "release_check_bad FAIL 0 s" >> $(ROLLIN_RESULTS); exit 1; fi
	@grep "FAIL" $(ROLLIN_BUILD)/logs/release_check_bad.log
	@echo "rollin-bad: the release check failed against ba3119c as it should"
	@echo "release_check_bad PASS 0 s" >> $(ROLLIN_RESULTS)

# Show the comparison failing on a changed netlist, and passing a SPEF whose date alone changed
ROLLIN_BAD_BUILD := $(ROLLIN_BUILD)/bad_build

rollin-compare-bad: rollin-release
	@rm -rf $(ROLLIN_BAD_BUILD) && mkdir -p $(ROLLIN_BAD_BUILD)/eco $(ROLLIN_BAD_BUILD)/tile
	@sed '0,/NAND2x1_ASAP7_75t_R /s//NOR2x1_ASAP7_75t_R /' $(RELEASE_BUILD)/eco/noc_top_eco.v > $(ROLLIN_BAD_BUILD)/eco/noc_top_eco.v
	@sed 's/^\*DATE .*/*DATE "00:00:00 Thursday January 1, 1970"/' $(RELEASE_BUILD)/tile/noc_tile.spef > $(ROLLIN_BAD_BUILD)/tile/noc_tile.spef
	@if $(PYTHON) scripts/release_sums.py $(RELEASE_BUILD) $(ROLLIN_BAD_BUILD) eco/noc_top_eco.v tile/noc_tile.spef \
	    > $(ROLLIN_BUILD)/logs/compare_bad.log 2>&1; then \
	  cat $(ROLLIN_BUILD)/logs/compare_bad.log; echo "rollin-bad: the comparison passed a changed netlist"; \
	  echo "compare_bad FAIL 0 s" >> $(ROLLIN_RESULTS); exit 1; fi
	@cat $(ROLLIN_BUILD)/logs/compare_bad.log
	@grep -q "tile/noc_tile.spef .* dates differ, content identical" $(ROLLIN_BUILD)/logs/compare_bad.log && \
	  grep -q "eco/noc_top_eco.v .* DIFFERENT" $(ROLLIN_BUILD)/logs/compare_bad.log || \
	  { echo "rollin-bad: the comparison judged the files otherwise"; echo "compare_bad FAIL 0 s" >> $(ROLLIN_RESULTS); exit 1; }
	@echo "rollin-bad: the comparison failed on the changed netlist as it should"
	@echo "compare_bad PASS 0 s" >> $(ROLLIN_RESULTS)

rollin-proofs-bad: rollin-results rollin-release-check-bad rollin-compare-bad rollin-rtl-bad rollin-eco-bad
	@echo "rollin-bad: results"
	@cat $(ROLLIN_RESULTS)
	@! grep -q " FAIL " $(ROLLIN_RESULTS)
