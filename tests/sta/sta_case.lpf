# ----------------------------------------------------------------------------
# sta_case.lpf  Pins and clocks of the routed timing check tests
# ----------------------------------------------------------------------------
LOCATE COMP "clk_a"   SITE "A12";
LOCATE COMP "clk_b"   SITE "E11";
LOCATE COMP "din"     SITE "C10";
LOCATE COMP "dout_a"  SITE "B10";
LOCATE COMP "dout_b"  SITE "A10";

IOBUF PORT  "clk_a"   IO_TYPE=LVCMOS25;
IOBUF PORT  "clk_b"   IO_TYPE=LVCMOS25;
IOBUF PORT  "din"     IO_TYPE=LVCMOS25;
IOBUF PORT  "dout_a"  IO_TYPE=LVCMOS25;
IOBUF PORT  "dout_b"  IO_TYPE=LVCMOS25;

FREQUENCY PORT "clk_a" 100.000 MHz;
FREQUENCY PORT "clk_b"  50.000 MHz;
