LOCATE COMP "clock_reference" SITE "AD32";
IOBUF PORT "clock_reference" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock_reference" 25 MHZ;
