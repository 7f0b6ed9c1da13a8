# Register boundaries of the cache banks in the netlist

`tools/check_boundaries.py` reads the flattened yosys netlist that
`flow/synthesize.sh` writes and checks the rule of the specification's
"Links", "Request crossbar" and "Verdict merge" sections: every signal
between a bank and a unit not placed beside it leaves a register and lands
in a register. The stamp beside the netlist must match the hash of
`flow/synthesize.sh` and `rtl/*.v` of the tree given with `--tree` (the
work tree by default).

Every flip-flop, block RAM, LUT RAM and DDR cell is given a unit, and a
table in the script puts the units on a side. Bank *c* holds
`channel[c].bank`, `queues`, `verdict_link`, `command_sender`,
`write_sender` and `read_receiver`, the top-level landing registers of the
channel (`bank_timeout`, `bank_policy_evict`, `bank_bypass_drop`,
`bank_scan_interval`, `bank_tick`, `channel_ready_seen`) and its slices of
`reset_bank`, `clear_start` and `bank_table_bits`. The central side holds
the crossbar, the merge, the register block, the statistics unit, each
channel's edge (`io.memory`, `command_receiver`, `write_receiver`,
`read_sender`, `channel_ready_sent`, the core side reset synchronizer,
`reset_channel`) and the top-level registers beside them (the other reset
copies, `enable_previous`, the landed tracking, clearing and event flags,
`core_pending_level`). From every register input except the clock the
check follows the logic back through LUT4, CCU2C, PFUMX and L6MUX21 cells
and through the read address of LUT RAMs. It fails on:

| failure | meaning |
|---|---|
| logic between | a path from a register to a register touches a bank and another side and passes at least one logic cell |
| logic drives a port | a net named in units of two sides is driven by logic, wherever that logic sits |
| shared by | synthesis merged the copies of one register that belong to different sides |
| unit in no group | a path joins a bank to a unit that is in neither side |
| unparsed, no unit | a cell name or source position that cannot be read, or a register whose unit cannot be found |
| cannot run | a missing netlist, stamp or tree, a stamp that does not match, an unknown cell type, a logic loop, or 900 s spent |

CE and LSR count as landing pins like DI, because a register that drives
them directly is a register-to-register path with one route. Every input of
a DP16KD except its clocks and the write port of a LUT RAM land as well.
The read of a LUT RAM is asynchronous, so its read address is followed like
a LUT input and a LUT RAM output counts as logic. The only exception taken
is the clock pins. The reset copies need none, because each copy is
loaded straight from the register of the core reset synchronizer.

## Cell names

Cell names cannot place a cell in its unit. The `autoname` pass at the end
of `synth_ecp5` names a cell after the wire it drives, and when that wire
is a port the name chosen is often the one inside the other unit. In the
work tree netlist the crossbar's four `bank_write` registers are named
`channel[c].queues.write_TRELLIS_FF_Q`, and in a small test design a LUT of
the merge came out as `channel[0].bank.credit_LUT4_Z`. The check therefore
takes a register's unit from its source position (the file and line must
lie inside the instance's module), checked against the instances named on
its output. 2,994 flops and memories of the work tree carry no source
position (memories, their port registers and recoded state machines) and
are placed by the unit in their name. LUTs are never placed by name. A
logic output named only inside the units of one side counts as that side's
logic. Note that the bank regions of the floorplan select cells by name,
so the crossbar's `bank_write` registers are held in the bank regions.

## Runs

Both netlists were made with the command of `flow/synthesize.sh` (Yosys
0.69, `synth_ecp5 -top embothrium_top -nowidelut`), one run at a time,
into `build/boundaries/`. `3a74cd5` was synthesized in a separate worktree
(stamp `85cf85e36c1843d9`, 8 min 11 s). The work tree had changed since
`build/synth` was made (stamp `29023058dbcc7961`), so a copy of
`flow/synthesize.sh` and `rtl/*.v` was synthesized (work tree state with
stamp `80d43075c6122712` on top of `122834c`, 8 min 55 s). Neither showed a
latch or logic loop.

| | `3a74cd5` | work tree `80d43075c6122712` |
|---|---|---|
| result | FAIL, 186 problems | FAIL, 57 problems |
| logic between, groups of paths | 153 | 50 |
| offending paths (`--paths`) | 37,071 | 3,544 |
| logic drives a port | 16 | 0 |
| registers shared by sides | 18 | 296 |
| unit in no group | 16 | 0 |
| register-to-register bits between a bank and another side | 488 | 1,995 |
| run time of the check | 16.2 s | 11.6 s |

On `3a74cd5` the merge's queue flags reach the bank's verdict pop through
logic, and the bank's verdict reaches the merge from a LUT RAM read:

```
FAIL logic between merge (central) and channel[0].bank (bank 0): 52 paths from 4 registers through 11 cells, crossing bank 0, central, into CE/DI of 13 registers
    from TRELLIS_FF merge.bank_side[0].queue[0].filled_TRELLIS_FF_Q
    through LUT4 channel[0].bank.verdict_pop_LUT4_Z
FAIL logic drives a port between channel[0].bank, merge (bank 0, central): 4 cells
    net channel[0].bank.verdict
    driven by TRELLIS_DPR16X4 channel[0].bank.verdict_memory.0.0
```

The `verdict_ready` port itself no longer exists in that netlist. ABC merged
it into the LUTs on both sides, so the failure shows on the registers of the
merge that feed it. The bank also fed the channel's command and write FIFOs,
the crossbar, the statistics unit and the four parsers (its tracking flag)
through logic.

On the work tree the verdict link (15 bits to the merge, 4 credit bits
back), the request queues' credits to the crossbar, the channel links'
data, the events and tracking flags and the channel ready flag all run
from a register to a register. What remains:

| remaining | groups | cause |
|---|---|---|
| the landed valid and credit of the command, write data and read data links | 24 | `link_receiver` and `link_sender` load them as `x && !reset`, which is built as a LUT before the flop, where the verdict link and the crossbar use `reset ? 0 : x` and get the flop's LSR |
| the bank's clearing flag | 4 | `clearing` is `!cleared`, an inverter before `bank_clearing_seen` |
| heartbeat pending | 4 | `core_pending_level` ORs the 16 `head_valid` flags of the request queues |
| clear pulse and table size copies | 5 | loaded from `config_enable`, `enable_previous` and `reset_shared` through one or two LUTs |
| registers merged across banks | 13 | see below |

Synthesis merges copies that have the same inputs. The five configuration
landing registers of the channels are one set of 66 flops for all four
banks, the request queues' landing registers are one set of 212 flops
named `channel[3].queues.landed_*` that writes the queues of all four
banks, and 18 pipeline registers of bank 2 that depend only on the
configuration serve every bank. The paths from these into the other banks
are counted as crossings. The reset copies, marked `keep`, stay separate.

## Bad inputs

Each of these failed with exit status 1:

| input | result |
|---|---|
| work tree netlist with a LUT4 planted between `channel[0].verdict_link.link_valid` and the merge's landing register | one more group, `FAIL logic between channel[0].verdict_link (bank 0) and merge (central)` |
| the same with the merge renamed `sorter` | `FAIL channel[0].verdict_link (bank 0) to sorter (other sorter) joins a bank to a unit in no group` for each link direction and channel |
| a register renamed `$abc$4711$auto` | `FAIL unparsed cell name $abc$4711$auto`, paths not followed |
| the netlist cut in half | `FAIL netlist ...: Expecting property name enclosed in double quotes` |
| no stamp, no netlist, a tree that does not exist, the stamp of another tree | `FAIL stamp ...`, `FAIL netlist ...`, `FAIL cannot hash the sources ...`, `FAIL ... is stamped 29023058dbcc7961, expected 80d43075c6122712` |
| `--limit 2` | `FAIL time limit reached` |

A small design with the same instance names (a crossbar, one bank and the
merge, all registered) passes. The same design with the merge's credit made
combinational from the bank's verdict fails twice, on the logic path and on
the port driven by logic.

## Not checked

The check does not pass on any netlist of this design, so its pass was
seen on the small design only. Logic of another unit that only passes bank
signals through, and that ABC folds into a LUT whose output keeps no name
in that unit, is not seen. A register that feeds an instance of its own
module on another side would be reported as merged. Cells without a
source position are placed by their name. The check is not part of a make
target.
