# ------------------------------------------------------------------
# formal.mk - property proofs
# ------------------------------------------------------------------
FORMAL_BUILD := $(BUILD)/formal

.PHONY: formal formal-selftest

# An abort never meets an active port, which makes the host port's
# bus_abort term redundant behind bus_alive.
formal:
	rm -rf $(FORMAL_BUILD)/fifo_abort
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f fifo_abort.sby -d $(abspath $(FORMAL_BUILD))/fifo_abort > $(abspath $(FORMAL_BUILD))/fifo_abort.log
	grep -q "DONE (PASS" $(FORMAL_BUILD)/fifo_abort.log

# The same proof must fail on a property that the FIFO breaks.
formal-selftest:
	rm -rf $(FORMAL_BUILD)/bad
	mkdir -p $(FORMAL_BUILD)/bad
	sed 's#\.\./\.\./#$(CURDIR)/#' tests/formal/fifo_abort.sby > $(FORMAL_BUILD)/bad/fifo_abort.sby
	sed 's/assert (!(rd_abort \&\& rd_active));/assert (!(rd_abort \&\& rd_active));\n    assert (!wr_abort);/' \
	  tests/formal/fifo_abort_props.sv > $(FORMAL_BUILD)/bad/fifo_abort_props.sv
	! (cd $(FORMAL_BUILD)/bad && sby -f fifo_abort.sby -d run) > $(FORMAL_BUILD)/bad.log
	grep -q "DONE (FAIL" $(FORMAL_BUILD)/bad.log

TEST_TARGETS += formal formal-selftest
