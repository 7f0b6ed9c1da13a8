# Smoke test of the synthesized netlist

`make netlist` (`tools/netlist_smoke.sh`) converts the flow's synthesis
output to Verilog when its stamp matches the RTL, builds the top-level
testbench around it in Verilator with the Yosys ECP5 cell models and the
project's block RAM and pad models (`tb/netlist`), and runs
`tests/cases/netlist/netlist_smoke.case`: 16 frames over the four ports,
with datagrams completed in order and in reverse, an overlap, a duplicate,
one left open to expire and a frame that is no fragment. Every passed frame
is checked on the paired port and every verdict and counter by the
reference model.
The block RAM model is first checked against a plain array at widths 36 and
9, the two that the netlist uses.

## The `warm` flag

The first runs, on the netlists of `091a134` and `a72d128`, failed one check
of 46. The SDRAM models reported a PRECHARGE 11.3 us after the clock
started, before the 200 us power-up wait. The SDRAM controller's `warm`
flag, cleared only by configuration and set after the first initialization,
had no written start value, and yosys folded it to a constant 1 in every
channel:

```
assign \channel[0].io.memory.controller.warm = 1'h1;
```

so the first initialization after configuration skipped the wait. Verilator
and Icarus start the flop at 0, so no RTL run could show it. `3a74cd5` gives
the flag its start value; its netlist keeps four flops for it.

| netlist | testbench checks | model checks | simulated | wall |
|---|---|---|---|---|
| `091a134` | 45 passed, 1 failed | 119 passed, 0 failed | 1,393 us | 353 s |
| `a72d128` | 45 passed, 1 failed | 119 passed, 0 failed | 1,393 us | 373 s |
| `3a74cd5` | 46 passed, 0 failed | 119 passed, 0 failed | 1,426 us | 365 s |

## Planted faults

A copy of the fixed netlist with one LUT's INIT inverted (`16'hc0ff` to
`16'h3f00` on a transmit byte register of port 1) fails, with 5 of 46
testbench checks failed, 12 PHY model errors (preamble, start delimiter and
frame check) and exit status 1:

```
FAIL netlist_smoke (testbench 41 passed, 5 failed, ...)
netlist smoke: 0 passed, 1 failed
```

The same planted fault on the netlist before the `warm` fix also failed,
with 6 checks failed.

## Cost

Converting the netlist takes 14 to 17 s. The Verilator build took 1,036 to
1,055 s at three jobs on a machine with a load of about 16, and the
simulation of 1.4 ms about 6 minutes, against 151 s for the same case on
the RTL.
