# Proof of the top's surviving mutant 0

MUTANT_PROOF_HOME := $(ROOT)/tests/mutant_proof
MUTANT_PROOF_BUILD ?= $(ROOT)/build/checks/mutant_proof
MUTANT_PROOF_PATCH ?= $(MUTANT_PROOF_HOME)/top_mutant_0.patch
MUTANT_PROOF_TASKS ?= cover prove bmc

.PHONY: mutant-proof

mutant-proof:
	@rm -rf $(MUTANT_PROOF_BUILD)
	@mkdir -p $(MUTANT_PROOF_BUILD)/rtl $(MUTANT_PROOF_BUILD)/mutated/rtl/top
	@cp $(ROOT)/rtl/top/wtp_top_pkg.sv $(ROOT)/rtl/top/wtp_inv_fanout.sv \
		$(ROOT)/rtl/slice/wtp_slice_pkg.sv $(ROOT)/rtl/slice/wtp_slice_control.sv $(MUTANT_PROOF_BUILD)/rtl/
	@cp $(MUTANT_PROOF_HOME)/mutant_proof.sby $(MUTANT_PROOF_HOME)/wtp_inv_fanout_miter.sv $(MUTANT_PROOF_BUILD)/

	@# Apply the mutation to a copy under its own module name
	@cp $(ROOT)/rtl/top/wtp_inv_fanout.sv $(MUTANT_PROOF_BUILD)/mutated/rtl/top/
	@echo "mutant-proof: applying $(MUTANT_PROOF_PATCH)"
	@cd $(MUTANT_PROOF_BUILD)/mutated && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(MUTANT_PROOF_PATCH) \
		|| { echo "mutant-proof: FAIL (the patch does not apply to rtl/top/wtp_inv_fanout.sv)"; exit 1; }
	@sed 's/^module wtp_inv_fanout$$/module wtp_inv_fanout_mutated/' $(MUTANT_PROOF_BUILD)/mutated/rtl/top/wtp_inv_fanout.sv \
		> $(MUTANT_PROOF_BUILD)/rtl/wtp_inv_fanout_mutated.sv
	@grep -q '^module wtp_inv_fanout_mutated$$' $(MUTANT_PROOF_BUILD)/rtl/wtp_inv_fanout_mutated.sv \
		|| { echo "mutant-proof: FAIL (no module line to rename in the mutated copy)"; exit 1; }

	@# Run the covers, the unbounded proof and the bounded check
	@cd $(MUTANT_PROOF_BUILD) && for task in $(MUTANT_PROOF_TASKS); do \
		echo "mutant-proof: running task $$task"; \
		sby -f mutant_proof.sby $$task > $$task.log 2>&1; status=$$?; \
		grep -E '\] summary: |DONE' $$task.log; \
		if [ $$status != 0 ] || ! grep -q 'DONE (PASS, rc=0)' $$task.log; then \
			echo "mutant-proof: FAIL (task $$task, sby status $$status, log in $(MUTANT_PROOF_BUILD)/$$task.log)"; exit 1; \
		fi; \
	done
	@echo "mutant-proof: PASS"
