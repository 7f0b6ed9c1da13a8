ctx.addClock("clock_reference", 25.0)
ctx.addClock("clock_core", 93.75)
ctx.addClock("clock_tx", 125.0)
ctx.addClock("clock_sdram", 133.33)
