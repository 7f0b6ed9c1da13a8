# clock on a left-edge PCLK pin, promoted to a global by its twelve flops
LOCATE COMP "clock" SITE "P6";
IOBUF PORT "clock" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clock" 125 MHZ;

# enables, left edge
LOCATE COMP "enable[0]" SITE "L7";
IOBUF PORT "enable[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "enable[1]" SITE "K5";
IOBUF PORT "enable[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "enable[2]" SITE "L4";
IOBUF PORT "enable[2]" IO_TYPE=LVCMOS25;

# data in and out, right edge
LOCATE COMP "data" SITE "U30";
IOBUF PORT "data" IO_TYPE=LVCMOS33;
LOCATE COMP "result" SITE "T30";
IOBUF PORT "result" IO_TYPE=LVCMOS33;
