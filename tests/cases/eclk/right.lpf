# ----------------------------------------------------------------------------
# right.lpf  Pins of the edge clock cases
# ----------------------------------------------------------------------------
LOCATE COMP "clk_in"  SITE "A12";
LOCATE COMP "rx"      SITE "L25";
LOCATE COMP "tx"      SITE "C25";
IOBUF PORT  "rx"      IO_TYPE=LVDS;
IOBUF PORT  "tx"      IO_TYPE=LVDS;
