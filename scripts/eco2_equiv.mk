# Equivalence of release 2.1 with release 2.0

ECO2 ?= build/eco2
ECO2_NETLIST ?= $(ECO2)/flow/results/sky130hd/$(TOP)/base/6_final.v
RELEASE_NETLIST ?= $(RESULTS)/6_final.v
ECO2_HELD ?= u_regs/irq_status[3] u_regs/irq_enable[3] u_output/word_wide u_output/full_last u_output/d_full
ECO2_EQUIV = $(ECO2)/equiv
ECO2_SPARE = spare_\w+_sdfrtp_1_\d+

# Points that the free registers reach
# The new bits reach the outputs only through the irq and read data registers, so the free
# comparison may differ at these points and at no other.
ECO2_EXPECTED = irq axi_rdata[3] u_regs/irq$$_SDFF_PP0_:data u_regs/axi_rdata[3]$$_SDFFE_PP0P_:data

.PHONY: eco2-equiv

# Prove that the new registers are all that changed
# Held at their reset value 0 the release 2.1 netlist must equal release 2.0's. Free, it must
# differ, and only at the expected points. The free run takes the same spares, which drive
# nothing in release 2.0, out of a copy of its netlist.
eco2-equiv:
	@test -s $(ECO2_NETLIST) || { echo "eco2-equiv: FAIL, there is no netlist $(ECO2_NETLIST)"; exit 1; }
	@test -s $(RELEASE_NETLIST) || { echo "eco2-equiv: FAIL, there is no netlist $(RELEASE_NETLIST)"; exit 1; }
	rm -rf $(ECO2_EQUIV)
	mkdir -p $(ECO2_EQUIV)
	python3 scripts/hold_register.py --netlist $(ECO2_NETLIST) $(foreach net,$(ECO2_HELD),--net '$(net)') \
	  --value 0 --spare '$(ECO2_SPARE)' --out $(ECO2_EQUIV)/held.v \
	  --release $(RELEASE_NETLIST) --release-out $(ECO2_EQUIV)/release_no_spares.v
	@echo "eco2-equiv: held registers against release 2.0"
	$(EQUIV_NETLISTS) $$(realpath -m $(ECO2_EQUIV)/held) $(RELEASE_NETLIST) $(ECO2_EQUIV)/held.v \
	  $(CELL_LIB) $(SRAM_LIB) | tee $(ECO2_EQUIV)/held.log
	@echo "eco2-equiv: held registers equal release 2.0"
	@echo "eco2-equiv: free registers against release 2.0"
	status=0; $(EQUIV_NETLISTS) $$(realpath -m $(ECO2_EQUIV)/free) $(ECO2_EQUIV)/release_no_spares.v $(ECO2_NETLIST) \
	  $(CELL_LIB) $(SRAM_LIB) | tee $(ECO2_EQUIV)/free.log || status=$$?; \
	printf '%s\n' $(foreach point,$(ECO2_EXPECTED),'$(point)') > $(ECO2_EQUIV)/expected.txt; \
	sed -n 's/^equivalence: point //p' $(ECO2_EQUIV)/free.log > $(ECO2_EQUIV)/points.txt; \
	grep -v -x -F -f $(ECO2_EQUIV)/expected.txt $(ECO2_EQUIV)/points.txt > $(ECO2_EQUIV)/unexpected.txt || true; \
	if [ $$status -ne 1 ] || ! grep -q '^equivalence: exit 1$$' $(ECO2_EQUIV)/free.log; then \
	  echo "eco2-equiv: FAIL, free registers gave exit $$status, not a difference"; exit 1; \
	elif grep -q '^equivalence: points incomplete' $(ECO2_EQUIV)/free.log; then \
	  echo "eco2-equiv: FAIL, the list of differing points is incomplete"; exit 1; \
	elif [ ! -s $(ECO2_EQUIV)/points.txt ]; then \
	  echo "eco2-equiv: FAIL, free registers differ at no named point"; exit 1; \
	elif [ -s $(ECO2_EQUIV)/unexpected.txt ]; then \
	  echo "eco2-equiv: FAIL, free registers differ at unexpected points: $$(tr '\n' ' ' < $(ECO2_EQUIV)/unexpected.txt)"; exit 1; \
	fi; \
	echo "eco2-equiv: PASS, free registers differ only at $$(tr '\n' ' ' < $(ECO2_EQUIV)/points.txt)"
