# Line coverage of the RTL with the bank map

`tools/coverage.sh` ran on a clean work tree of `ca4970c` (RTL of `0faec67`)
with `TOPTB_JOBS=3`, beside place and route. No RTL, bench, model or tool
file changed during the run (`tree.txt`: nothing listed against the
commit). It took about 15 minutes.

```
ok   unit (19 passed, 0 failed, 101 s)
ok   core (42 passed, 0 failed, 32 s)
ok   bank (test passed, 23 s)
ok   toptb (39 passed, 0 failed, 667 s)
measured: 62 coverage files, 37 top-level cases
coverage: complete
```

| unit | lines | reached | line % | points hit | point % |
|---|---:|---:|---:|---:|---:|
| async_fifo.v | 58 | 58 | 100.0 | 54 / 54 | 100.0 |
| bank_ram.v | 6 | 6 | 100.0 | 20 / 20 | 100.0 |
| cache_bank.v | 969 | 968 | 99.9 | 466 / 468 | 99.6 |
| clock_monitor.v | 45 | 45 | 100.0 | 23 / 23 | 100.0 |
| config_crossing.v | 29 | 29 | 100.0 | 30 / 30 | 100.0 |
| context_update.v | 163 | 163 | 100.0 | 89 / 89 | 100.0 |
| crc32_d8.v | 8 | 8 | 100.0 | 2 / 2 | 100.0 |
| embothrium_top.v | 66 | 66 | 100.0 | 48 / 48 | 100.0 |
| fragment_parser.v | 154 | 153 | 99.4 | 331 / 340 | 97.4 |
| frame_fifo.v | 103 | 103 | 100.0 | 130 / 136 | 95.6 |
| heartbeat.v | 18 | 18 | 100.0 | 11 / 11 | 100.0 |
| hold_buffer.v | 141 | 140 | 99.3 | 280 / 288 | 97.2 |
| host_registers.v | 195 | 192 | 98.5 | 109 / 111 | 98.2 |
| link_receiver.v | 19 | 19 | 100.0 | 30 / 30 | 100.0 |
| link_sender.v | 15 | 15 | 100.0 | 27 / 27 | 100.0 |
| mdio_master.v | 45 | 45 | 100.0 | 23 / 23 | 100.0 |
| qspi_slave.v | 73 | 73 | 100.0 | 28 / 28 | 100.0 |
| request_crossbar.v | 35 | 35 | 100.0 | 30 / 30 | 100.0 |
| request_queues.v | 40 | 40 | 100.0 | 31 / 31 | 100.0 |
| reset_control.v | 33 | 33 | 100.0 | 18 / 18 | 100.0 |
| reset_synchronizer.v | 4 | 4 | 100.0 | 3 / 3 | 100.0 |
| rgmii_port.v | 57 | 57 | 100.0 | 38 / 38 | 100.0 |
| rgmii_rx.v | 72 | 71 | 98.6 | 47 / 49 | 95.9 |
| rgmii_tx.v | 70 | 68 | 97.1 | 46 / 47 | 97.9 |
| scanner.v | 29 | 29 | 100.0 | 18 / 18 | 100.0 |
| sdram_channel.v | 29 | 29 | 100.0 | 15 / 15 | 100.0 |
| sdram_controller.v | 243 | 241 | 99.2 | 119 / 120 | 99.2 |
| siphash.v | 33 | 33 | 100.0 | 25 / 26 | 96.2 |
| statistics.v | 137 | 136 | 99.3 | 76 / 78 | 97.4 |
| status_fifo.v | 41 | 41 | 100.0 | 19 / 19 | 100.0 |
| synchronizer.v | 3 | 3 | 100.0 | 4 / 4 | 100.0 |
| tick_counter.v | 22 | 22 | 100.0 | 11 / 11 | 100.0 |
| verdict_merge.v | 52 | 52 | 100.0 | 36 / 36 | 100.0 |
| verdict_sender.v | 20 | 20 | 100.0 | 11 / 11 | 100.0 |
| all measured | 3027 | 3015 | 99.6 | | |

`clock_generation.v` and `sdram_io.v` carry no coverage point, as before.
Against the run on `d71d9be` (2,793 of 2,805 lines, 99.6 %), the bank grew
from 875 to 969 lines with the registered links and the bypass during a
channel reset, and its one unreached line lies in a simulation check.

## Lines no test reaches

| lines | code | reason |
|---|---|---|
| `cache_bank.v:700` | `set_busy = 1'b1;` | inside the simulation check of the two-step interlock, called only for a source judged eligible, so it is reached only when the check is about to stop the run |
| `rgmii_tx.v:155-156` | `default:` | the state register is only ever loaded with the named states |
| `fragment_parser.v:326` | `default: state <= STATE_IDLE;` | the same for the parser's states |
| `hold_buffer.v:350` | `default: state <= STATE_IDLE;` | the same for the hold buffer's states |
| `sdram_controller.v:87-89` | `function [31:0] load_value;` | called only to set parameters, at elaboration |
| `statistics.v:277` | `default: ;` | no access reaches offsets 0xC0 to 0xFF, because the host registers answer 0x01C0 to 0x01FF themselves |
| `host_registers.v:514-516` | `bus_read_valid <= 1'b1;` | a counter read still waiting for its answer when a core reset begins, which no test starts |
| `rgmii_rx.v:154` | `state <= STATE_DISCARD;` | a carrier that shows RX_ER or a byte other than 0x55 before the SFD, which no measured bench sends |

The last two rows are function that no measured bench drives. The rest
cannot be reached by any input.

## Rerun with the tests of the last two lines

Two unit tests were then written for the two lines that only a missing test
left unreached: `test_rgmii_preamble_error`, nine carriers spoiled before
the SFD by a byte other than 0x55 or by RX_ER, each followed by a good
frame, and `test_host_counter_reset`, a counter read whose answer is still
due when a core reset begins, at 1, 7 and 12 core cycles after the request.
Each was seen to fail on planted faults in copies of the unit:

| test | fault | first failing line |
|---|---|---|
| preamble error | RX_ER not checked before the SFD | `RX_ER in preamble byte 3: 2 statuses received, expected 1` |
| preamble error | only RX_ER checked | `0x54 in preamble byte 2: 2 statuses received, expected 1` |
| preamble error | discard held through the next carrier | `0x54 in preamble byte 2: 0 statuses received, expected 1` |
| counter reset | reset answer 0xFFFFFFFF | `counter read across the start of the core reset returns 0xffffffff` |
| counter reset | the reset's answer block removed | `1 requests after the reset with no read` |

`make coverage` on a clean work tree of `d2223ab` (`TOPTB_JOBS=4`, 949 s,
`tree.txt`: nothing changed against the commit):

```
ok   unit (22 passed, 0 failed, 289 s)
ok   core (42 passed, 0 failed, 30 s)
ok   bank (test passed, 26 s)
ok   toptb (39 passed, 0 failed, 602 s)
| all measured | 3027 | 3019 | 99.7 | | |
coverage: complete
```

`host_registers.v` and `rgmii_rx.v` are now fully reached. The eight lines
left are the rows above that no input can reach.

## Not measured

As in the earlier run, the development benches with their own scripts,
the netlist testbench, the slow top-level cases and the full-length runs
are not part of the measurement.
