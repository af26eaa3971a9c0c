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

    // Each DQ enable leaves from the tristate register of its own I/O
    // logic, so the first word of a write burst reaches the pin with the
    // data's fixed delay and no fabric route. The pad is instantiated so
    // that the register drives its T input directly (high is off).
    for (genvar i = 0; i < 16; i++) begin : gen_dq
      logic pad_out, pad_off, pad_in;

      ODDRX1F output_register (
        .SCLK (mem_clk),
        .RST  (1'b0),
        .D0   (dq_out[i]),
        .D1   (dq_out[i]),
        .Q    (pad_out)
      );

      OFS1P3BX enable_register (
        .SCLK (mem_clk),
        .SP   (1'b1),
        .PD   (1'b0),
        .D    (!dq_drive),
        .Q    (pad_off)
      );

      BB pad (
        .I (pad_out),
        .T (pad_off),
        .O (pad_in),
        .B (sdram_dq[i])
      );

      IDDRX1F input_register (
        .SCLK (mem_clk),
        .RST  (1'b0),
        .D    (pad_in),
        .Q0   (dq_in[i]),
        .Q1   ()
      );
    end
  end else begin : gen_behavioural
    // ----------------------------------------------------------------
    // Same registers without device cells
    // ----------------------------------------------------------------
    logic [15:0] pad_out, capture;
    logic        dq_enable;

    initial control_pin = '0;

    assign sdram_clk = sdram_pll_clk;

    always_ff @(posedge mem_clk) begin
      control_pin <= control;
      pad_out     <= dq_out;
      dq_enable   <= dq_drive;
      capture     <= sdram_dq;
      dq_in       <= capture;
    end

    assign sdram_dq = dq_enable ? pad_out : 'z;
  end

endmodule
