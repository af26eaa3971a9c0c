// ------------------------------------------------------------------
// selt_sdram_phy.sv - SDRAM pin registers and clock output
// ------------------------------------------------------------------
module selt_sdram_phy #(
  parameter bit ECP5_CELLS = 1'b1
) (
  input  logic        mem_clk,
  input  logic        sdram_pll_clk,

  // from the controller
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  input  logic [15:0] dq_out,
  input  logic        dq_drive,
  output logic [15:0] dq_in,

  // pins
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  localparam int CONTROL_W = 22;

  logic [CONTROL_W-1:0] control, control_pin;

  assign control = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = control_pin;

  // Each DQ bit has its own enable register so that the enable does not
  // fan out to sixteen pads from one flop.
  (* keep *) logic [15:0] dq_enable;

  always_ff @(posedge mem_clk)
    dq_enable <= {16{dq_drive}};

  if (ECP5_CELLS) begin : gen_ecp5
    // ----------------------------------------------------------------
    // ECP5 I/O registers
    // ----------------------------------------------------------------
    // Output DDR registers with both halves equal serve as output
    // registers. The SDRAM clock leaves through the same kind of cell on
    // its own PLL phase, so its pin has the same output delay as the
    // others. CKE resets low in every cell, so the device takes no
    // command before the controller leaves reset.
    ODDRX1F clock_out (
      .SCLK (sdram_pll_clk),
      .RST  (1'b0),
      .D0   (1'b1),
      .D1   (1'b0),
      .Q    (sdram_clk)
    );

    for (genvar i = 0; i < CONTROL_W; i++) begin : gen_control
      ODDRX1F control_register (
        .SCLK (mem_clk),
        .RST  (1'b0),
        .D0   (control[i]),
        .D1   (control[i]),
        .Q    (control_pin[i])
      );
    end

    for (genvar i = 0; i < 16; i++) begin : gen_dq
      logic pad_out;

      ODDRX1F output_register (
        .SCLK (mem_clk),
        .RST  (1'b0),
        .D0   (dq_out[i]),
        .D1   (dq_out[i]),
        .Q    (pad_out)
      );

      assign sdram_dq[i] = dq_enable[i] ? pad_out : 1'bz;

      IDDRX1F input_register (
        .SCLK (mem_clk),
        .RST  (1'b0),
        .D    (sdram_dq[i]),
        .Q0   (dq_in[i]),
        .Q1   ()
      );
    end
  end else begin : gen_behavioural
    // ----------------------------------------------------------------
    // Same registers without device cells
    // ----------------------------------------------------------------
    logic [15:0] pad_out, capture;

    initial control_pin = '0;

    assign sdram_clk = sdram_pll_clk;

    always_ff @(posedge mem_clk) begin
      control_pin <= control;
      pad_out     <= dq_out;
      capture     <= sdram_dq;
      dq_in       <= capture;
    end

    for (genvar i = 0; i < 16; i++) begin : gen_dq
      assign sdram_dq[i] = dq_enable[i] ? pad_out[i] : 1'bz;
    end
  end

endmodule
