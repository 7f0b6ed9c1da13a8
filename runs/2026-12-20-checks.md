# First runs of the project's checks

## Planted faults

The first table drew four faults: an inverted compare in the transmit MAC's
preamble step, an inverted compare in the SDRAM controller's initialization
count, an `&&` turned into `||` in the QSPI slave, and an I/O standard swap in
the pin file. The first run reported all four caught, but three of the
copies had failed only because `tb/unit/run.sh` was not yet in the tree:

```
tb/unit/run.sh rgmii
/bin/bash: line 1: tb/unit/run.sh: No such file or directory
make: *** [Makefile:37: suite-unit-rgmii] Error 127
```

The runner now counts a fault as caught only when the suite's log has a
`N passed, M failed` line with M above zero. With the unit tests in the
tree, the second run caught each fault through a failed check:

| fault | first run | second run |
|---|---|---|
| 1 `rtl/rgmii_tx.v` | missing script | caught by the receive and transmit tests |
| 2 `rtl/sdram_controller.v` | missing script | caught by the SDRAM model's checks |
| 3 `rtl/qspi_slave.v` | missing script | `register 0x0000 reads 0x00000000, expected 0x49504652` |
| 4 `constraints/embothrium.lpf` | caught | `sdram1_ras_n is LVCMOS25 but sits in bank 1 at 3.3 V` |

## Faults the independent tests found

The unit tests of the RGMII port, written from the interface definition,
failed four of five tests on the first version of the port:

```
FAIL test_rgmii_receive: FAIL [15999000] during core reset rx_status_valid 0 rx_data_valid 0 tx_ready 1
```

`tx_ready` came from the synchronized copy of the transmit FIFO reset, two
core cycles late. It is now also cleared by the core reset and by the
asynchronously set first stage of the reset chain, and all five tests pass.

The unit tests of the statistics block showed that HOLD_OVERFLOW was never
counted: a refused frame is never released, and the parser's overflow event
was not connected. The top level now feeds each refusal to the statistics
as a release with reason 12, one cycle late when a release of the same port
falls in that cycle.

The four-state run of the top level in Icarus refused a signal used before
its declaration, which Verilator had accepted. The declaration was moved.

## Not yet checked

The planted-fault table has no fault in the cache bank, the parser or the
flow scripts' timing settings yet. A later draw adds rows.
