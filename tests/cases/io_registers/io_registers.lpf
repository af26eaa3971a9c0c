# ------------------------------------------------------------------
# io_registers.lpf - pins of the I/O register fixture
# ------------------------------------------------------------------
FREQUENCY PORT "clk" 108.000 MHz;

LOCATE COMP "clk"         SITE "A12";
LOCATE COMP "drive"       SITE "B17";
LOCATE COMP "data[0]"     SITE "C17";
LOCATE COMP "data[1]"     SITE "D17";
LOCATE COMP "command"     SITE "E17";
LOCATE COMP "data_in[0]"  SITE "C18";
LOCATE COMP "data_in[1]"  SITE "D18";
LOCATE COMP "command_pin" SITE "D22";
LOCATE COMP "dq[0]"       SITE "E13";
LOCATE COMP "dq[1]"       SITE "E14";
