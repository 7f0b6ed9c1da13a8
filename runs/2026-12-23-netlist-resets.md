# Netlist smoke test with resets

The netlist build of the top-level testbench had no reset handling, because
the RTL build's (`tb/top/resets.svh`) follows the design through internal
probes. `tb/netlist/netlist_resets.svh` now runs a RESET write of the core or
SDRAM channel bits from the pins alone. The write goes with the frame after
it in the stimulus and with every frame planned to start before its
release, which are sent at their planned distances while the write is
timed against the first, as `end_ns` asks. STATUS, the counters and the
transmit pins are read and checked around it, a core reset opens a new
epoch for the model and a channel reset writes its `clear` lines into the
trace. `tools/netlist_smoke.sh` runs every case of `tests/cases/netlist`,
expects one epoch more per core reset and fails a missing or extra epoch
and any model run without a result.

## Run

The flow's synthesis of `0faec67` (stamp `76a4ca132f5dbb12`) was written
out as Verilog and given with `NETLIST_VERILOG`, `NETLIST_JOBS=3`. The
testbench build took 595 s, the whole run 19 minutes 55 seconds.

| case | testbench checks | model checks | simulated | wall time |
|---|---|---|---|---|
| `netlist_channel_reset` | 66 passed, 0 failed | 120 passed, 0 failed | 1,564 us | 184 s |
| `netlist_core_reset` | 68 passed, 0 failed | 112 and 111 passed (two epochs), 0 failed | 2,219 us | 244 s |
| `netlist_smoke` | 46 passed, 0 failed | 119 passed, 0 failed | 1,426 us | 170 s |

```
netlist smoke: 3 passed, 0 failed
```

The core reset catches first fragments of 1,034 to 1,338 bytes on all four
ports while they arrive, and datagrams sent before it pass again after it,
because the table was cleared. The first channel reset of the second case
is timed so that the four fragments end 600, 408, 216 and 24 ns before it.
The first got its table verdict and the other three the bypass, on the
netlist as on the RTL. The RTL build still passes `tb/top/run.sh` with 39
passed and 0 failed, since the new file is included only in the netlist
build.

## Checks seen to fail

| bad input | result |
|---|---|
| netlist with the RESET core bit tied low at the core request | testbench 46 passed, 22 failed; model epoch 1 87 passed, 24 failed ("STATUS shows no tracking during RESET 0x001", "RX_FRAMES of port 0 reads 4 during the core reset", `VERDICT_COUNT.0.PASS_FRAGMENT expected 3, got 6`) |
| the core reset case with `end_ns=4000`, after the frames have arrived | testbench 58 passed, 10 failed ("port 0 frame 3 is still arriving when the core reset takes effect", "port 1 transmitted 1 frames across the core reset") |

The script failed, as it should, with a missing `trace.1`, an extra epoch,
an unreadable trace and a missing case file, run with a stand-in
simulator.

## Limits

The netlist build takes RESET bits 0 to 4 only, so receive and transmit
resets are not run on the netlist. A channel reset may catch one frame a
port, because a port's counters cannot tell two verdicts apart, so the
sweep `channel_reset_sweep` with four frames a port does not run on it. A
core reset must catch every frame while it arrives, and frames outside a
reset are sent one at a time. The `expect` lines of a case are not read by
the flow, where the reference model decides every verdict.
