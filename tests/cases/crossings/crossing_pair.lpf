LOCATE COMP "clock_a" SITE "P6";
IOBUF PORT "clock_a" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clock_a" 125 MHZ;
LOCATE COMP "clock_b" SITE "N6";
IOBUF PORT "clock_b" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clock_b" 93.75 MHZ;
