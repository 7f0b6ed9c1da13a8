# Line coverage of the RTL

`make coverage` (`tools/coverage.sh`) sets `COVERAGE` to a folder, which
makes the bench runners build with Verilator's `--coverage-line` and has
every simulation write its own coverage file there. The files are merged
with `verilator_coverage` and `tools/coverage_report.py` counts the lines of
each file under `rtl/`. A line is reached when at least one line or branch
point covering it was hit, in any instance, by any test. Lines without a
point (declarations, `end`, continuous assignments) are not counted. The
point columns count the points themselves, so a line whose `if` is taken and
whose `else` never is counts as reached, with one point missed.

| runner | benches | coverage files |
|---|---|---|
| `tb/unit/run.sh` | the 15 unit tests | `unit_<test>.dat` |
| `tb/unit/run_core.sh` | parser, crossbar, merge and statistics benches, all in Verilator under `COVERAGE` | `core_<bench>.dat` |
| `tb/unit/cache_bank/dev_run.sh rules bank` | context update rules and the bank bench | `bank_rules.dat`, `bank_bench.dat` |
| `tb/top/run.sh` | the top-level cases that are not marked slow | `top_<case>.dat` |

The script fails when a runner fails, when an expected coverage file is
missing or an unexpected one appears, when a file under `rtl/` changes during
the run, or when the merge or the report fails. It still writes the report
from the files it has. The quoted code comes from a copy of `rtl/` taken at
the start. `tree.txt` in the run folder holds the commit, the Verilator
version, the uncommitted changes in `rtl/` and in the benches, models and
tools, and the bench files that changed while the run went on. A bench
change during the run is noted there and printed, but it does not fail the
run, because every bench still measured the same RTL.

## Run

The measured run was started at 11:07 UTC on commit `d71d9be`, with no
change in `rtl/` against it. No RTL file changed during the run. Verilator
was 5.046. All four runners passed (15 unit tests, 39 core results, the bank
benches, and 38 top-level results, which are 36 cases and the PLL and reset
checks). The run took 37 minutes on three CPUs, of which 410 s went to the
coverage build of the top-level testbench.

The uncommitted bench changes at the start were the two bank mains, the
padding test (below), guards in `tb/top/top_tb.sv` that only a netlist build
defines, and the hold buffer bench. During the run the hold buffer bench and
two files of the netlist bench changed. The hold buffer bench runs in Icarus
and the netlist bench is not part of the run, so neither touches the figures.
Commit `891a9c6`, made during the run, changes only the hold buffer bench,
so the figures also hold for its RTL.

```
ok   unit (15 passed, 0 failed, 515 s)
ok   core (39 passed, 0 failed, 99 s)
ok   bank (test passed, 43 s)
ok   toptb (38 passed, 0 failed, 1572 s)
benches changed during the run: tb/netlist/dp16kd_tb.sv tb/unit/hold_buffer/test_hold_buffer.v tools/netlist_smoke.sh
measured: 57 coverage files, 36 top-level cases
coverage: complete
```

| unit | lines | reached | line % | points hit | point % |
|---|---:|---:|---:|---:|---:|
| async_fifo.v | 58 | 58 | 100.0 | 54 / 54 | 100.0 |
| bank_ram.v | 6 | 6 | 100.0 | 20 / 20 | 100.0 |
| cache_bank.v | 875 | 875 | 100.0 | 427 / 431 | 99.1 |
| clock_monitor.v | 45 | 45 | 100.0 | 23 / 23 | 100.0 |
| config_crossing.v | 29 | 29 | 100.0 | 30 / 30 | 100.0 |
| context_update.v | 150 | 150 | 100.0 | 81 / 81 | 100.0 |
| crc32_d8.v | 8 | 8 | 100.0 | 2 / 2 | 100.0 |
| embothrium_top.v | 44 | 44 | 100.0 | 38 / 38 | 100.0 |
| fragment_parser.v | 154 | 153 | 99.4 | 331 / 340 | 97.4 |
| frame_fifo.v | 79 | 79 | 100.0 | 73 / 76 | 96.1 |
| heartbeat.v | 18 | 18 | 100.0 | 11 / 11 | 100.0 |
| hold_buffer.v | 138 | 137 | 99.3 | 272 / 280 | 97.1 |
| host_registers.v | 195 | 192 | 98.5 | 109 / 111 | 98.2 |
| mdio_master.v | 45 | 45 | 100.0 | 23 / 23 | 100.0 |
| qspi_slave.v | 73 | 73 | 100.0 | 28 / 28 | 100.0 |
| request_crossbar.v | 64 | 64 | 100.0 | 49 / 49 | 100.0 |
| reset_control.v | 33 | 33 | 100.0 | 18 / 18 | 100.0 |
| reset_synchronizer.v | 4 | 4 | 100.0 | 3 / 3 | 100.0 |
| rgmii_port.v | 57 | 56 | 98.2 | 37 / 38 | 97.4 |
| rgmii_rx.v | 72 | 71 | 98.6 | 47 / 49 | 95.9 |
| rgmii_tx.v | 66 | 64 | 97.0 | 44 / 45 | 97.8 |
| scanner.v | 29 | 29 | 100.0 | 18 / 18 | 100.0 |
| sdram_channel.v | 29 | 29 | 100.0 | 15 / 15 | 100.0 |
| sdram_controller.v | 251 | 249 | 99.2 | 116 / 117 | 99.1 |
| siphash.v | 33 | 33 | 100.0 | 25 / 26 | 96.2 |
| statistics.v | 137 | 136 | 99.3 | 76 / 78 | 97.4 |
| status_fifo.v | 41 | 41 | 100.0 | 19 / 19 | 100.0 |
| synchronizer.v | 3 | 3 | 100.0 | 4 / 4 | 100.0 |
| tick_counter.v | 22 | 22 | 100.0 | 11 / 11 | 100.0 |
| verdict_merge.v | 47 | 47 | 100.0 | 28 / 28 | 100.0 |
| all measured | 2805 | 2793 | 99.6 | | |

`clock_generation.v` and `sdram_io.v` hold only instances and a generate
block, so they carry no coverage point.

## Lines no test reaches

No unit is under 90 %. The lowest is the transmit MAC at 97.0 %, whose two
unreached lines are the `default` of its state case.

| lines | code | reason |
|---|---|---|
| `rgmii_tx.v:145-146` | `default:` | the state register is only ever loaded with the six named states |
| `fragment_parser.v:326` | `default: state <= STATE_IDLE;` | the same for the parser's states |
| `hold_buffer.v:338` | `default: state <= STATE_IDLE;` | the same for the hold buffer's states |
| `sdram_controller.v:87-89` | `function [31:0] load_value;` | called only to set parameters, at elaboration |
| `statistics.v:277` | `default: ;` | no access reaches offsets 0xC0 to 0xFF, because the host registers answer 0x01C0 to 0x01FF themselves |
| `host_registers.v:514-516` | `bus_read_valid <= 1'b1;` | a counter read that is still waiting for its answer when a core reset begins is answered with 0, and no test starts a core reset during a counter read |
| `rgmii_port.v:268` | `tx_discarding <= 1'b1;` | a transmit reset while the core side is writing a frame, which only the development bench `rgmii_port_tb.v` applies |
| `rgmii_rx.v:154` | `state <= STATE_DISCARD;` | a carrier that shows RX_ER or a byte other than 0x55 before the SFD, which no measured bench sends |

The last three rows are function that no measured bench drives, and the
rest cannot be reached by any input.

## Transmit padding

The port's transmit interface takes frames of any length, and the MAC pads
a frame shorter than 60 bytes with zero bytes to 60 before the FCS, as the
Fragment tracker specification requires (RGMII port, Transmit). In the
device this never happens.
The receive MAC gives a length error to a frame of fewer than 64 bytes with
its FCS, so no frame under 60 bytes reaches a hold buffer or a transmit
FIFO. The padding is therefore tested at the port only, by
`tb/unit/rgmii_port/test_rgmii_padding.sv`:

| step | frames | checks |
|---|---|---|
| single frames | every length from 1 to 60 bytes, one at a time | bytes on the pins equal the frame followed by zero bytes up to 60, FCS over the padded bytes, one `tx_frame_sent` pulse per frame |
| back to back at a gap of 12 | a 1,522-byte frame, then 20 frames of 1 to 60 bytes | as above, and a gap of exactly 12 bytes after every frame |
| back to back at a gap of 8 | the same with `tx_short_gap` high | as above, with a gap of exactly 8 bytes |

The PHY model also fails a frame of fewer than 64 bytes with its FCS and a
gap below its minimum. The test passes in 208 checks, and its simulation
takes under a second after a build of about 20 s. It was run against copies
of `rtl/` with one change to `rgmii_tx.v` planted by `sed`, and failed every
time:

| planted change | result |
|---|---|
| pad one byte short (`MIN_PAYLOAD - 6'd2` in the pad state) | fails, 96 failures, `frame of 60 bytes came out as 59 bytes` |
| a frame of 59 bytes is not padded (`MIN_PAYLOAD - 6'd2` in the data state) | fails, 8 failures, every one for the 59-byte frames |
| pad bytes 0xFF instead of 0x00 | fails, 191 failures, pad byte and FCS mismatches |
| long gap of 13 bytes (`gap_last` 12) | fails, 20 failures, `gap of 13 bytes, expected 12` |

## Not measured

| bench | reason |
|---|---|
| hold buffer core bench | it printed nothing in Verilator within 15 minutes and was stopped, so it stays in Icarus, which has no line coverage |
| PLL check and four-state reset check of the top-level suite | Icarus only |
| top-level case `heartbeat_10ms` | marked slow, added with `TOPTB_SLOW=1` |
| bank bench with colliding reads inverted (`dev_run.sh collide`) | not run by the script, because it is meant to fail |
| `rgmii_port_tb.v`, `host_registers_tb.v`, `sdram_channel_tb.sv` and the other development benches | run only by their own makefiles and scripts |

`hold_buffer.v` is still measured through the top-level testbench.

## Earlier runs

| start (UTC) | tree | failures reported |
|---|---|---|
| 04:05 | `d9c5095` with uncommitted RTL | unit test `test_host_registers` failed (register 0x0014 reads 0x000003ff, expected 0x0000003f), bank benches failed, `tb/top/run.sh` was changed while it ran and stopped with a syntax error after the last case, a unit test added during the run was expected but never ran, a comment line of `cache_bank.v` changed |
| 05:25 | `d9c5095` with uncommitted RTL | `cache_bank.v`, `hold_buffer.v` and `embothrium_top.v` changed during the run |
| 06:27 | `d7f8c23`, RTL of `fb14232` | no coverage file from either bank bench |
| 09:24 | `4299de1` | none |

The 09:24 run, on the RTL of `4299de1`, measured 2,824 of 2,836 lines
(99.6 %) with the same unreached lines as the measured run.

The list of expected unit tests is now taken before the run, and the script
names the RTL files that changed. The figures of the 05:25 run equal those
of the `d7f8c23` run, because each changed file was measured only by the
top-level testbench, which was built after the last change.

The `d7f8c23` run passed all four runners (14 unit tests, 37 core results,
the bank benches, 37 top-level results) in 26 minutes on three CPUs, but
the two bank benches deleted their model without writing its coverage. Both
C++ mains now write it before the model is deleted, under `VM_COVERAGE`. Its
figures differ from the measured run in these units:

| unit | `d7f8c23` | measured run | cause |
|---|---:|---:|---|
| `cache_bank.v` | 886 / 909, 97.5 % | 875 / 875, 100.0 % | bank benches measured, line parity removed and priority chains rewritten since |
| `context_update.v` | 157 / 157, 83 / 84 points | 150 / 150, 81 / 81 points | bank rules bench measured, unit shortened since |
| `rgmii_tx.v` | 59 / 66, 89.4 % | 64 / 66, 97.0 % | padding test |
| all measured | 2,804 / 2,844, 98.6 % | 2,793 / 2,805, 99.6 % | |
