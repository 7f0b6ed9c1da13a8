# Edge timing: SDRAM column decode, transmit FIFO fetch, hold buffer descriptor

The routed seeds of `3a74cd5` and `a72d128` (Place and route of the
set-associative design, "Routing with router1") missed the SDRAM clock on
seeds 3 and 4 inside channel 3's controller and the transmit clock on seed 2
in port 1's transmit FIFO. This change shortens both paths and the hold
buffer's path out of its descriptor EBR. The RTL before is `3e58dda`, whose
RTL is that of `3a74cd5`. The changed units are the same in `122834c`.

## SDRAM controller

The first column command of an access was decoded from `act_valid`,
`column_active` and the `rcd_done`, `read_done` and `write_done` flags, and
the result chose the column command, closed the bank for the auto-precharge
and set the bank state. The whole-design synthesis built it as ten LUTs in a
row (seed 3):

```
Info:   clk-to-q  0.40  0.40 Source channel[3].io.memory.controller.act_valid_TRELLIS_FF_Q.Q
Info:      logic  0.18  3.21 Source channel[3].io.memory.controller.first_issue_LUT4_Z.F
Info:      logic  0.18  5.12 Source channel[3].io.memory.controller.last_issue_LUT4_Z.F
Info:      setup  0.00  8.05 Source channel[3].io.memory.controller.bank_open_TRELLIS_FF_Q_1.CE
Info: 2.19 ns logic, 5.86 ns routing
```

Both column commands are now registers, decoded a cycle ahead from the
timers that are about to reach zero, and the four done flags are gone. A
simulation assertion compares them in every cycle with the decode from the
timers at zero. It stopped the bench when `expiring(rcd_timer)` was planted
as `rcd_timer == 0`. The controller's outputs (command, address, bank, DQM,
data and output enable, FIFO pops and pushes) were written out every SDRAM
cycle in the channel bench on `3e58dda` and with the change, for seed 1,
seed 2 and seed 3 with reads and writes alternating. The three pairs of
traces (148,153, 148,388 and 149,690 cycles) are identical. Every command
therefore keeps its cycle, and tRCD, tRP, tRAS, tRC, tRRD, tWR and refresh
keep their margins. No figure of the specification's "SDRAM channel" section
changes.

## Transmit FIFO

The FIFO's fetch, which drives the clock enable of its two EBRs, counted the
reader's pop, and the pop came from the transmit MAC's ready, decoded from
its lane and the word's last lane (seed 2):

```
Info:   clk-to-q  0.40  0.40 Source lane[1].port.transmitter.word_last_lane_TRELLIS_FF_Q_1.Q
Info:    routing  1.02  7.80 Net lane[1].port.tx_frame_fifo.fetch (14,35) -> (19,46)
Info:      setup  0.26  8.06 Source lane[1].port.tx_frame_fifo.memory.0.1.CEB
```

The fetch now leaves out the pop and a fourth output slot keeps up one word
per cycle, so the receive FIFO holds 515 committed words and the transmit
FIFO 4 in its slots (specification, "FIFOs"). The MAC's ready is also a
register, decoded a cycle ahead. One assertion compares it with the old
decode and another stops on a word that arrives with four slots full. Each
stopped the transmit test once a fault was planted (the SFD step taken one
cycle early, the fetch allowed at four words). The DP16KD output register was not used, because yosys maps every EBR with
`REGMODE` `NOREG` and the FIFO's own stage register already follows the EBR.
The FIFO out of context meets its aim before and after, its worst path being
the EBR's 4.26 ns clock to output into that stage register.

In the port's development bench the transmit data and control pins of both
ports, the MAC's ready, the receive statuses and the receive data while
valid are identical cycle by cycle before and after. Port 0's
`tx_fifo_free` is one word higher in 5,653 of 118,639 core cycles, while a
word waits in the fourth slot. The hold buffer's expected wait counts the
FIFO's words from `tx_fifo_free`, so in those cycles it is 8 core cycles
lower than before.

## Hold buffer

The head's descriptor came straight from its EBR through a bypass LUT into
the word count adder (`3e58dda`, seed 2 out of context):

```
Info:   clk-to-q  4.10  4.10 Source descriptor_memory.0.0.DOA0
Info:      logic  0.18  4.97 Source descriptor_LUT4_Z_28.F
Info:      setup  0.00  7.44 Source frame_words_TRELLIS_FF_Q_8.DI
Info: 5.31 ns logic, 2.13 ns routing
```

The descriptor now passes one more register. A frame is loaded at least two
cycles after the head moves and three after its allocation, so the copy is
always current, provided no word is written in an allocation cycle. The
parser never does so, an assertion checks it (it stopped a bench that wrote
in the allocation cycle) and the specification now says it ("Hold buffer and
transmit"). The buffer's outputs and state, written out every cycle of its
core bench, are identical over 412,529 cycles before and after. The worst
paths out of context are now the ring pointers into the free word and
backlog adders:

```
Info:   clk-to-q  0.40  0.40 Source head_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.49 Source free_words_TRELLIS_FF_Q_10.DI
Info: 2.73 ns logic, 4.76 ns routing
```

## Figures

Out of context with `tools/unit_timing.sh`, in MHz. The frame FIFO, a unit
added to the script, was run on `3e58dda` with the same line.

| unit, clock (aim) | RTL | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| hold buffer, clock (125) | `3e58dda` | 137.80 | 134.46 | 130.45 | 133.76 |
| | with the change | 137.40 | 138.24 | 133.60 | 135.56 |
| frame FIFO, read clock (166.7) | `3e58dda` | 191.86 | 194.74 | 194.93 | 190.88 |
| | with the change | 190.88 | 189.00 | 192.38 | 191.61 |
| frame FIFO, write clock (166.7) | `3e58dda` | 251.13 | 264.90 | 246.67 | 272.18 |
| | with the change | 236.52 | 261.44 | 249.56 | 266.17 |

`sdram_channel` and `rgmii_port` do not pack out of context on either RTL:

```
ERROR: Failed to pack flipflop 'io.we_register' with 'syn_useioff' set into IOLOGIC.
ERROR: ODDRX1F 'transmitter.data_launch[3].launch' Q output must be connected only to a top level output
```

They were therefore placed and routed as top-level designs, with the memory
pins of channel 3 and the PHY pins of port 1 where the pin file puts them and
every other port on a pin that nextpnr chose, at the same synthesis, placer,
seeds and aims:

| unit, clock (aim) | RTL | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| SDRAM channel, SDRAM clock (178) | `3e58dda` | 151.33 | 157.78 | 149.93 | 152.00 |
| | with the change | 156.01 | 161.13 | 157.06 | 144.78 |
| SDRAM channel, core clock (125) | `3e58dda` | 122.88 | 133.28 | 126.63 | 144.97 |
| | with the change | 126.98 | 132.54 | 121.73 | 121.85 |
| RGMII port, transmit clock (166.7) | `3e58dda` | 144.55 | 142.63 | 142.07 | 149.10 |
| | with the change | 189.04 | 173.58 | 179.18 | 169.75 |
| RGMII port, receive clock (166.7) | `3e58dda` | 196.54 | 184.71 | 169.41 | 180.28 |
| | with the change | 152.09 | 157.51 | 156.69 | 152.79 |
| RGMII port, core clock (125) | `3e58dda` | 143.08 | 139.94 | 148.92 | 142.33 |
| | with the change | 138.93 | 145.73 | 143.06 | 139.84 |

The SDRAM channel's worst SDRAM clock paths on both RTLs run from the
command FIFO's head through the activate into the read and write
reservations, or from the write FIFO's EBR into the controller's stage
register. Its core clock paths run from the synchronized SDRAM reset into
the write FIFO's address and full flag, in RTL that did not change.

Before the change the worst transmit clock path of every seed ran from the
MAC's step or last lane into the FIFO's fetch. Now they lie inside the
FIFO: the EBR into its stage register, the pointer compare into the fetch
and the Gray decode of the commit pointer (5.89 ns on seed 4). The receive
clock paths lie in the receive MAC, which did not change, and on seed 1 its
logic sits 35 columns from its input registers.

LUT levels between registers in the whole-design synthesis of `3e58dda` and
of `3e58dda` with the change, counted with a carry chain as one level:

| endpoint | `3e58dda` | with the change |
|---|---|---|
| channel 3 controller, `bank_ready` | 11 | 7 |
| channel 3 controller, `bank_open` enable | 10 | 6 |
| channel 3 controller, deepest endpoint | 11 | 8, the activate into the command FIFO's empty flag |
| port 1 transmit FIFO, EBR clock enable | 8, from the MAC's lane | 5, from the FIFO's pointers |
| port 1 hold buffer, `frame_words` | 3 after the EBR output | 2 after a register |

The whole design grows from 49,392 to 49,955 LUT4 and from 52,413 to 53,093
flip-flops, with 5,183 CCU2C (was 5,189), 512 DPR16X4 and 202 EBRs, and no
latch or logic loop.

## Checks

| check | tree | result |
|---|---|---|
| `tb/unit/run.sh sdram` | work tree | 7 passed, 0 failed |
| `tb/unit/run.sh rgmii` | work tree | 8 passed, 0 failed |
| `tb/unit/run_core.sh` | work tree | 42 passed, 0 failed, the hold buffer's nine cases among them |
| `tb/unit/sdram_channel/run_channel_tb.sh` | work tree | 2 passed, 0 failed |
| `tools/lint.sh` | work tree | 10 passed, 0 failed |
| top-level testbench, `TOPTB_JOBS=3` | `3e58dda` with the change | 37 passed, 0 failed |
| port development bench and its five planted faults | `122834c` with the change | passed, 5 caught |

The work tree is `122834c` with this change and uncommitted changes to other
units.

## Not run or not met

The whole design was not placed and routed with the change, so no routed
figure shows the gain on the SDRAM and transmit clocks. The top-level
testbench does not build on `122834c` itself (`top_tb.sv` names the removed
`dut.head_pop`), so it ran on `3e58dda` with the change. The SDRAM channel
misses its 178 MHz aim on both RTLs, and the port's receive clock, unchanged
in RTL, fell below its 166.7 MHz aim in the pinned runs. The routed whole
design had met the receive clock at 140.71 MHz or more against 125 MHz.
