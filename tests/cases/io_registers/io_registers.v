// ------------------------------------------------------------------
// io_registers.v - pads fed from I/O registers or fabric
// ------------------------------------------------------------------
module io_registers #(
    parameter OUTPUT_REGISTER = 1,
    parameter ENABLE_REGISTER = 1
) (
    input  wire       clk,
    input  wire       drive,
    input  wire [1:0] data,
    input  wire       command,
    output wire       command_pin,
    output wire [1:0] data_in,
    inout  wire [1:0] dq
);
    // command output
    generate
        if (OUTPUT_REGISTER) begin : command_oddr
            ODDRX1F command_register (.SCLK(clk), .RST(1'b0), .D0(command), .D1(command), .Q(command_pin));
        end else begin : command_fabric
            reg command_q;
            always @(posedge clk)
                command_q <= command;
            assign command_pin = command_q;
        end
    endgenerate

    // data pins
    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : lane
            wire pad_out, pin_in;

            ODDRX1F output_register (.SCLK(clk), .RST(1'b0), .D0(data[i]), .D1(data[i]), .Q(pad_out));
            IDDRX1F input_register (.SCLK(clk), .RST(1'b0), .D(pin_in), .Q0(data_in[i]), .Q1());

            if (ENABLE_REGISTER) begin : enable_ofs
                wire t_n;

                OFS1P3BX enable_register (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(~drive), .Q(t_n));
                BB pad (.I(pad_out), .T(t_n), .O(pin_in), .B(dq[i]));
            end else begin : enable_fabric
                (* keep *) reg enable;

                always @(posedge clk)
                    enable <= drive;
                assign dq[i] = enable ? pad_out : 1'bz;
                assign pin_in = dq[i];
            end
        end
    endgenerate
endmodule
