# Equivalence of each level's last netlist with the RTL, by eqcheck

.PHONY: equivalence-bad-input

# Prove a level
equivalence-%:
	$(CHECKS_ENV) bash scripts/level_netlist.sh $* 1_synth $(CHECKS_DIR)/equivalence/$*/netlist.v
	$(CHECKS_ENV) RTL_FILES="$(RTL_FILES)" bash tools/eqcheck/prove.sh $* \
	  $(CHECKS_DIR)/equivalence/$*/netlist.v $(CHECKS_DIR)/equivalence/$*

# Prove a broken netlist
equivalence-bad-input:
	mkdir -p $(CHECKS_DIR)/bad
	$(CHECKS_ENV) bash scripts/level_netlist.sh issue_partition 1_synth $(CHECKS_DIR)/bad/equivalence/netlist.v
	! $(CHECKS_ENV) RTL_FILES="$(RTL_FILES)" bash tools/eqcheck/prove.sh issue_partition \
	  $(CHECKS_DIR)/bad/equivalence/netlist.v $(CHECKS_DIR)/bad/equivalence --swap AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R \
	  > $(CHECKS_DIR)/bad/equivalence.log 2>&1
	grep 'NOT-EQUIVALENT' $(CHECKS_DIR)/bad/equivalence.log
