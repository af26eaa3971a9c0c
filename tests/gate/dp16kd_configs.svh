// written by tests/gate/gate_rams.py from the synthesized netlist, do not edit
  localparam int CONFIGURATIONS = 12;
  bit [CONFIGURATIONS-1:0] done, failed;

  dp16kd_pair #(.WIDTH_A(4), .WIDTH_B(4), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC"),
    .FREE(16'b0010100011001100), .TIED(16'b1100010000000000), .INIT(0), .SAME_CLOCK(0),
    .NAME(" 48 x g_bridge[0].bridge.buffer.g_inferred.mem.0.0")) ram_0 (.done(done[0]), .failed(failed[0]));
  dp16kd_pair #(.WIDTH_A(9), .WIDTH_B(9), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC"),
    .FREE(16'b0010100010001000), .TIED(16'b1100010000000000), .INIT(0), .SAME_CLOCK(0),
    .NAME("  6 x g_link[0].link.tx_copy.g_inferred.mem.0.0")) ram_1 (.done(done[1]), .failed(failed[1]));
  dp16kd_pair #(.WIDTH_A(9), .WIDTH_B(9), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC"),
    .FREE(16'b0010100010001000), .TIED(16'b1100010000000000), .INIT(0), .SAME_CLOCK(1),
    .NAME("  2 x player.master.g_inferred.mem.0.0")) ram_2 (.done(done[2]), .failed(failed[2]));
  dp16kd_pair #(.WIDTH_A(9), .WIDTH_B(9), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("SYNC"),
    .FREE(16'b0010000010001000), .TIED(16'b1100110000000000), .INIT(0), .SAME_CLOCK(0),
    .NAME("  1 x eth_host.ring.frames.g_ebr.ebr.g_tile[0].ebr")) ram_3 (.done(done[3]), .failed(failed[3]));
  dp16kd_pair #(.WIDTH_A(9), .WIDTH_B(9), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("SYNC"),
    .FREE(16'b0010100010001000), .TIED(16'b1100010000000000), .INIT(0), .SAME_CLOCK(1),
    .NAME("  1 x eth_host.engine.request_buffer.g_ebr.ebr.g_tile[0].ebr")) ram_4 (.done(done[4]), .failed(failed[4]));
  dp16kd_pair #(.WIDTH_A(18), .WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC"),
    .FREE(16'b0010100000110000), .TIED(16'b1100010000000000), .INIT(0), .SAME_CLOCK(0),
    .NAME("  2 x memory.arbiter.trace_fifo.gen_ram.storage.g_inferred.mem.0.0")) ram_5 (.done(done[5]), .failed(failed[5]));
  dp16kd_pair #(.WIDTH_A(18), .WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC"),
    .FREE(16'b0010100000110000), .TIED(16'b1100010000000000), .INIT(0), .SAME_CLOCK(1),
    .NAME(" 56 x g_averager[0].averager.sums.g_inferred.mem.0.0")) ram_6 (.done(done[6]), .failed(failed[6]));
  dp16kd_pair #(.WIDTH_A(18), .WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC"),
    .FREE(16'b1000000000000000), .TIED(16'b0100010000000000), .INIT(1), .SAME_CLOCK(0),
    .NAME("  1 x postproc.reflectogram.window.mem.0.0")) ram_7 (.done(done[7]), .failed(failed[7]));
  dp16kd_pair #(.WIDTH_A(18), .WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("SYNC"),
    .FREE(16'b0010000000000000), .TIED(16'b1100110000110000), .INIT(0), .SAME_CLOCK(1),
    .NAME("  1 x eth_host.engine.reply_buffer.g_ebr.ebr.g_tile[0].ebr")) ram_8 (.done(done[8]), .failed(failed[8]));
  dp16kd_pair #(.WIDTH_A(18), .WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("SYNC"),
    .FREE(16'b0010100000000000), .TIED(16'b1100010000110000), .INIT(0), .SAME_CLOCK(1),
    .NAME("  2 x memory.engine_port.read_store.g_ebr.ebr.g_tile[0].ebr")) ram_9 (.done(done[9]), .failed(failed[9]));
  dp16kd_pair #(.WIDTH_A(36), .WIDTH_B(36), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("ASYNC"),
    .FREE(16'b0000100000000000), .TIED(16'b0010010000000000), .INIT(1), .SAME_CLOCK(0),
    .NAME(" 20 x g_lane[0].lane.transform.g_pair[0].g_twiddle.rotator.twiddles.mem.0.0")) ram_10 (.done(done[10]), .failed(failed[10]));
  dp16kd_pair #(.WIDTH_A(36), .WIDTH_B(36), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("ASYNC"),
    .FREE(16'b0000100011110000), .TIED(16'b1010010000000000), .INIT(0), .SAME_CLOCK(1),
    .NAME(" 24 x g_lane[0].lane.transform.g_pair[0].quarters.delay.g_ram.ram.g_inferred.mem.0.0")) ram_11 (.done(done[11]), .failed(failed[11]));
