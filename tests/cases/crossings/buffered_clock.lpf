LOCATE COMP "clock_reference" SITE "AD32";
IOBUF PORT "clock_reference" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock_reference" 25 MHZ;
FREQUENCY NET "clock_tx" 125 MHZ;
FREQUENCY NET "clock_tx90" 125 MHZ;
FREQUENCY NET "clock_sdram" 133.333 MHZ;
FREQUENCY NET "clock_sdram_phase" 133.333 MHZ;
LOCATE COMP "tx_clock" SITE "J7";
IOBUF PORT "tx_clock" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sdram_clock" SITE "F13";
IOBUF PORT "sdram_clock" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
