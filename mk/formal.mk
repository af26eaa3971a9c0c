# ------------------------------------------------------------------
# formal.mk - property proofs
# ------------------------------------------------------------------
FORMAL_BUILD := $(BUILD)/formal

.PHONY: formal formal-selftest

# An abort never meets an active port, which makes the host port's
# bus_abort term redundant behind bus_alive. Registered copies of the
# status flags, loaded from their next values, equal the flags.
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
	$(call formal_plant,ready,wr_ready)
	$(call formal_plant,active,wr_active)
	$(call formal_plant,read,rd_active)

# A next value taken from the present state must break its copy. Each
# plant edits a copy of the FIFO, which must differ from the tree's, and
# the proof must fail on the copy property of that flag.
PLANT_ready  := s/^\(  assign wr_ready_next = .*\) & wr_space_next;/\1 \& wr_space;/
PLANT_active := s/^  assign wr_active_next = .*;/  assign wr_active_next = wr_active;/
PLANT_read   := s/^  assign rd_active_next = ~rd_clear & /  assign rd_active_next = /

define formal_plant
	rm -rf $(FORMAL_BUILD)/plant-$(1)
	mkdir -p $(FORMAL_BUILD)/plant-$(1)
	sed -e 's|\.\./\.\./rtl/lib/selt_fifo_async\.sv|selt_fifo_async.sv|' -e 's|\.\./\.\./|$(CURDIR)/|' \
	  -e 's|^fifo_abort_props\.sv|$(CURDIR)/tests/formal/fifo_abort_props.sv|' \
	  tests/formal/fifo_abort.sby > $(FORMAL_BUILD)/plant-$(1)/fifo_abort.sby
	sed '$(PLANT_$(1))' rtl/lib/selt_fifo_async.sv > $(FORMAL_BUILD)/plant-$(1)/selt_fifo_async.sv
	! cmp -s rtl/lib/selt_fifo_async.sv $(FORMAL_BUILD)/plant-$(1)/selt_fifo_async.sv
	! (cd $(FORMAL_BUILD)/plant-$(1) && sby -f fifo_abort.sby -d run) > $(FORMAL_BUILD)/plant-$(1).log
	grep -q "DONE (FAIL" $(FORMAL_BUILD)/plant-$(1).log
	grep -q "failed assertion .*\.$(2)_copy_equal" $(FORMAL_BUILD)/plant-$(1).log
endef

TEST_TARGETS += formal formal-selftest
