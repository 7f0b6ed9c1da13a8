Clocks and resets
=================

The fragment tracker takes a 25 MHz reference from an oscillator and the
receive clocks of its four PHYs. Two PLLs make the core, transmit and SDRAM
clocks from the reference, and no clock is divided or gated in fabric.
Every clock domain has its own reset, which is asserted without waiting for
a clock edge and released on the second edge of the domain's own clock. The
rules behind this plan are given in the specification, sections "Clocks",
"Resets" and "Clock crossings", and the reset register in the interface
manual, section "Resets".

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 15 27 40

   * - clock
     - frequency
     - source
     - loads
   * - ``clock_reference``
     - 25 MHz
     - oscillator on ball AD32 (LRC_GPLL0T_IN)
     - register block (host bus, registers, MDIO master, heartbeat, tick,
       reset control), CLKI of both PLLs
   * - ``clock_core``
     - 93.75 MHz
     - PLL 0 CLKOS2
     - core side of every port, parsers, hold buffers, request crossbar,
       request queues, cache banks and their links, verdict merge,
       statistics, core side of every SDRAM channel, core side of the
       register block's crossings, core reset copies
   * - ``clock_tx``
     - 125 MHz
     - PLL 0 CLKOP
     - transmit MACs with the ODDRX1F cells of TXD and TX_CTL, read side of
       every transmit FIFO, feedback of PLL 0
   * - ``clock_tx90``
     - 125 MHz, 90 degrees (2 ns) after ``clock_tx``
     - PLL 0 CLKOS through the DCCA ``clocks.tx90_buffer``
     - ODDRX1F cells of the four TXC pins
   * - ``clock_sdram``
     - 133.333 MHz
     - PLL 1 CLKOP
     - SDRAM controllers, I/O registers of the SDRAM pins, SDRAM side of
       every channel's crossing FIFOs, feedback of PLL 1
   * - ``clock_sdram_phase``
     - 133.333 MHz, 162 degrees (3.375 ns) after ``clock_sdram``
     - PLL 1 CLKOS through the DCCA ``clocks.sdram_phase_buffer``
     - ODDRX1F cells of the four SDRAM clock pins
   * - ``rgmii0_rx_clock`` to ``rgmii3_rx_clock``
     - 125 MHz
     - RXC of PHY 0 to 3 on the PCLKT pins P6, N6, R7 and P5
     - receive MAC of the port with its IDDRX1F cells, write side of the
       port's receive frame and status FIFOs, activity toggle of the port's
       clock monitor

Every clock reaches its loads on a primary clock network driven by one
DCCA. nextpnr inserts the DCCAs of the reference, the receive clocks,
``clock_core``, ``clock_tx`` and ``clock_sdram``. The clock generation
instantiates the DCCAs of ``clock_tx90`` and ``clock_sdram_phase`` itself,
so these two clocks, which drive only DDR output cells, take networks 8
and 9 and leave networks 0 to 7 to the clocks that also reach a block RAM
or a PLL input. The specification gives the reason and the clock routing
check in section "Clocks". Without ``SYNTHESIS`` defined the two buffers
are plain assignments, because the simulators have no DCCA model.

``qspi_clock`` is not a clock of the design. The host bus is sampled by
``clock_reference`` (interface manual, section "Host bus"), and
``mdio_clock`` is a register output paced by a clock enable of the
reference domain. The frequency constraints of the pin file are listed in
the pin and bank plan, section "Timing constraints". Every path between two
of these clocks, with its synchronizer and bound, is listed in the
specification, section "Clock crossings".

PLL settings
~~~~~~~~~~~~

Both PLLs take ``clock_reference`` on CLKI and feed back from their own
CLKOP, which reaches CLKFB over fabric routing.

.. list-table:: PLL loops
   :header-rows: 1

   * - setting
     - PLL 0 (``clocks.pll_core``)
     - PLL 1 (``clocks.pll_sdram``)
   * - CLKI_DIV
     - 1
     - 3
   * - phase detector
     - 25 MHz
     - 8.333 MHz
   * - CLKFB_DIV
     - 5
     - 16
   * - FEEDBK_PATH
     - CLKOP
     - CLKOP
   * - VCO
     - 750 MHz (period 1.333 ns)
     - 666.667 MHz (period 1.5 ns)
   * - loop filter attributes
     - ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1,
       MFG_GMCREF_SEL 2
     - as PLL 0

.. list-table:: PLL outputs
   :header-rows: 1

   * - PLL
     - output
     - DIV
     - CPHASE
     - FPHASE
     - frequency
     - phase
     - clock
   * - 0
     - CLKOP
     - 6
     - 5
     - 0
     - 125 MHz
     - 0
     - ``clock_tx``
   * - 0
     - CLKOS
     - 6
     - 6
     - 4
     - 125 MHz
     - 90 degrees, 2 ns
     - ``clock_tx90``
   * - 0
     - CLKOS2
     - 8
     - 7
     - 0
     - 93.75 MHz
     - 0
     - ``clock_core``
   * - 1
     - CLKOP
     - 5
     - 4
     - 0
     - 133.333 MHz
     - 0
     - ``clock_sdram``
   * - 1
     - CLKOS
     - 5
     - 6
     - 2
     - 133.333 MHz
     - 162 degrees, 3.375 ns
     - ``clock_sdram_phase``

An output is at zero phase when CPHASE is DIV − 1. Each further CPHASE step
delays it by one VCO period and each FPHASE step by an eighth of one, so
CLKOS of PLL 0 lags CLKOP by 1.5 VCO periods and CLKOS of PLL 1 by 2.25.
CLKOS3 of PLL 0 and CLKOS2 and CLKOS3 of PLL 1 are unused. The phase of
PLL 1 CLKOS is set by the parameters ``SDRAM_PHASE_CPHASE`` and
``SDRAM_PHASE_FPHASE`` of ``clock_generation``, and its value comes from the
specification, section "SDRAM timing budget". Reset, standby, dynamic phase
adjustment and the output enables are unused, with RST and STDBY tied low.

``tools/check_pll.py`` reads a synthesized netlist and fails when an
instance is missing or extra, when a phase detector or VCO frequency is
outside the EHXPLLL range, or when an output differs from the tables above
in frequency or phase.

PLL 0 is bound to the lower right PLL site (``X124/Y94/EHXPLL_LR``), the
only one with the dedicated path from AD32 (pin and bank plan, section
"Clock inputs"). PLL 1 is placed by nextpnr and receives the reference over
the primary clock network. ``tools/check_clock_routing.py`` fails a routed
design in which PLL 0 is elsewhere or in which PLL 0's reference input is
not reached from the pad wire of AD32.

nextpnr takes the dedicated path only for a net that reaches PLL 0 without
a global buffer. It promotes a clock net with five or more register loads
to a global network and moves every PLL reference input of that net onto
it, so the reference domain's registers and PLL 1 must take the reference
from a DCCA of the design, and PLL 0 from the pin's own net. The RTL does
not have that buffer yet (README, known issues).

Resets
------

Reset sources are the board reset pin ``board_reset_n`` (ball AL30, pull-up
and hysteresis on), the lock outputs of the two PLLs, the ``RESET`` and
``PHY_RESET`` registers and the clock monitor of each port.

.. list-table:: Domain resets
   :header-rows: 1
   :widths: 17 13 22 22 26

   * - reset
     - clock
     - made by
     - asserted by
     - holds
   * - ``reset_reference``
     - ``clock_reference``
     - ``registers.reset_control.reference_synchronizer``
     - ``board_reset_n`` low
     - register block, QSPI slave, MDIO master, heartbeat, tick counter,
       lock filters, PHY reset timer
   * - ``reset_core``
     - ``clock_core``
     - ``registers.reset_control.core_synchronizer``
     - ``board_reset_n`` low, PLL 0 lock low or not yet stable, ``RESET``
       [0]
     - core side of the register block (configuration crossing, counter
       read, clock loss flags) and the core reset copies
   * - ``reset_tx``
     - ``clock_tx``
     - ``registers.reset_control.tx_synchronizer``
     - ``board_reset_n`` low, PLL 0 lock low or not yet stable, ``RESET``
       [9]
     - transmit pair reset of every port
   * - ``reset_sdram`` [*c*]
     - ``clock_sdram``
     - ``registers.reset_control.sdram_reset[c].sdram_synchronizer``
     - ``board_reset_n`` low, PLL 1 lock low or not yet stable, ``RESET``
       [1 + *c*]
     - SDRAM side of channel *c*, and its core side through
       ``reset_sdram_core`` [*c*]
   * - ``reset_sdram_core`` [*c*]
     - ``clock_core``
     - ``channel_reset[c].core_side``
     - ``reset_sdram`` [*c*]
     - core side of channel *c* and the channel side of its links
   * - ``port_rx_reset_request`` [*p*]
     - ``clock_reference``
     - register in ``registers.reset_control``
     - ``board_reset_n`` low, ``RESET`` [5 + *p*]
     - nothing directly. It crosses to ``clock_core`` through the two-flop
       synchronizer ``lane[p].rx_reset_crossing``, and the clock monitor of
       port *p* then drains and holds the receive path as after a clock
       loss.
   * - ``phy_reset_n`` [*p*]
     - ``clock_reference``
     - register in ``registers.reset_control``
     - ``board_reset_n`` low, ``PHY_RESET`` [*p*]
     - PHY *p*, through its pin

Every reset synchronizer is the module ``reset_synchronizer``, two
flip-flops that its input sets asynchronously and that clear one after the
other on the destination clock. The reset control registers its requests
in the reference domain, and ``board_reset_n`` and the loss of a lock also
reach the set inputs of the core, transmit and SDRAM synchronizers
directly, so they take effect without a reference clock edge. A lock is
synchronized into the reference domain by two flip-flops and must then stay
high for 256 consecutive reference cycles (10.24 us) before its domains are
released, because the lock output can chatter while the loop settles.

The synchronizer stages are mapped to flip-flops with REGSET SET, which is
also the value they take when configuration ends, so every domain starts
in reset after configuration even while ``board_reset_n`` is high.

Core reset copies
~~~~~~~~~~~~~~~~~

``reset_core`` leaves its synchronizer on one net and is registered once per
unit in the top level, each copy marked ``keep``. The timing rule of the
copies is given in the specification, section "Resets". The register block
uses ``reset_core`` itself.

.. list-table:: Core reset copies
   :header-rows: 1
   :widths: 25 10 65

   * - register
     - copies
     - resets
   * - ``reset_port`` [*p*]
     - 4
     - RGMII port *p* (core side, clock monitor, transmit pair reset, and
       through the clock monitor the receive side)
   * - ``reset_parser`` [*p*]
     - 4
     - fragment parser *p*
   * - ``reset_hold`` [*p*]
     - 4
     - hold buffer *p* and the lane's overflow register
   * - ``reset_bank`` [*c*]
     - 4
     - request queues, cache bank and verdict sender of channel *c*, and
       the bank side of its links together with ``channel_ready``
   * - ``reset_channel`` [*c*]
     - 4
     - core side of SDRAM channel *c* and the channel side of its links,
       each together with ``reset_sdram_core`` [*c*]
   * - ``reset_crossbar``
     - 1
     - request crossbar
   * - ``reset_merge``
     - 1
     - verdict merge
   * - ``reset_statistics``
     - 1
     - statistics block and the bank event registers beside it
   * - ``reset_shared``
     - 1
     - enable edge, hash key and table size captured for tracking, the
       table clear pulses and the heartbeat progress toggle

Port resets
~~~~~~~~~~~

.. list-table:: Resets inside an RGMII port
   :header-rows: 1
   :widths: 18 14 34 34

   * - reset
     - clock
     - made from
     - holds
   * - ``rx_base_reset``
     - RXC
     - port core reset, through a two-flop reset synchronizer
     - activity toggle of the clock monitor
   * - ``rx_reset``
     - RXC
     - hold of the clock monitor, through a two-flop reset synchronizer
     - receive MAC, write sides of the receive frame and status FIFOs
   * - ``rx_read_reset``
     - ``clock_core``
     - port core reset or hold of the clock monitor
     - read sides of the receive FIFOs and the core-side receive logic
   * - ``tx_side_reset``
     - ``clock_tx``
     - port core reset or ``reset_tx``, through an eight-flop chain set
       asynchronously and then a two-flop synchronizer
     - transmit MAC and read side of the transmit FIFO
   * - ``tx_write_reset``
     - ``clock_core``
     - as ``tx_side_reset``, with its own chain and synchronizer
     - write side of the transmit FIFO and ``tx_ready``
   * - ``tx_toggle_reset``
     - ``clock_tx``
     - port core reset, through a two-flop reset synchronizer
     - frame sent toggle

The clock monitor is reset by the port's core reset into its hold state,
so the receive path starts as after a clock loss. Its behaviour is given
in the specification, section "Receive clock loss" under "RGMII port".

SDRAM channel resets
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Resets inside an SDRAM channel
   :header-rows: 1
   :widths: 18 14 34 34

   * - reset
     - clock
     - made from
     - holds
   * - ``core_side_reset``
     - ``clock_core``
     - the channel's core reset, or ``reset_sdram`` [*c*] through two
       flip-flops
     - core-side ends of the command, write and read FIFOs, channel ready
   * - ``sdram_side_reset``
     - ``clock_sdram``
     - ``reset_sdram`` [*c*], or the channel's core reset through two
       flip-flops
     - source of the two resets below
   * - ``fabric_reset``
     - ``clock_sdram``
     - ``sdram_side_reset``, registered once
     - controller and SDRAM-side ends of the three FIFOs
   * - ``pin_reset``
     - ``clock_sdram``
     - set asynchronously by ``sdram_side_reset`` and cleared one cycle
       after it ends
     - I/O registers of the SDRAM pins, through their asynchronous set and
       clear

The channel's core reset is ``reset_channel`` [*c*] or
``reset_sdram_core`` [*c*]. The resulting pin states and the
initialization that follows a reset are given in the specification,
section "Reset and initialization" under "SDRAM channel".

Release order
~~~~~~~~~~~~~

After ``board_reset_n`` rises with both PLLs locked, the resets end in this
order.

.. list-table:: Release after a board reset
   :header-rows: 1
   :widths: 6 30 64

   * - step
     - released
     - when
   * - 1
     - ``reset_reference``
     - second rising edge of ``clock_reference`` after ``board_reset_n``
       rises
   * - 2
     - ``reset_core``, ``reset_tx``, ``reset_sdram`` [3:0]
     - second edge of the domain's own clock after the reset control drops
       its request, 257 reference cycles (10.28 us) after step 1. A lock
       that rises later delays only its own domains, whose requests then
       drop 258 to 259 reference cycles after the lock rises.
   * - 3
     - core reset copies
     - one ``clock_core`` cycle after ``reset_core``, all in the same cycle
   * - 4
     - ``reset_sdram_core`` [*c*], channel core side
     - second ``clock_core`` edge after ``reset_sdram`` [*c*] or after the
       channel's core reset copy, whichever ends later
   * - 5
     - channel SDRAM side
     - second ``clock_sdram`` edge after the channel's core reset ends,
       then the controller and the I/O registers one edge later
   * - 6
     - transmit FIFO sides
     - ten cycles of each side's own clock after both the port's core reset
       and ``reset_tx`` have ended
   * - 7
     - bank side of the links
     - two ``clock_core`` cycles after ``channel_ready`` rises, about
       200.6 us after the channel's reset at the first initialization after
       configuration and about 0.7 us after a later reset
   * - 8
     - ``phy_reset_n`` [3:0]
     - 250,002 reference cycles (10 ms) after step 1, unless ``PHY_RESET``
       holds a PHY
   * - 9
     - receive side of port *p*
     - two RXC edges after ``rx_clock_present`` rises, which is 16,384 to
       16,484 core cycles after the port's core reset ends if RXC runs

Core and transmit follow the lock of PLL 0 and the SDRAM channels that of
PLL 1, so no order between them is assumed. Each SDRAM channel and each
transmit FIFO combines the resets of both its sides for that reason. The
PHY resets end last, and a receive path leaves its hold only once its
PHY's RXC has run for 16,384 core cycles (175 us). Tracking then starts
when the host sets the enable bit of ``CONTROL``, and each bank first
clears its table (specification, section "Table clear"). The configuration
is sent to the core again when a core reset ends (interface manual,
section "Resets").

Steps 1, 2 and 8 were simulated with Icarus Verilog on the register block
of commit 122834c, with the 25 MHz, 93.75 MHz, 125 MHz and 133.333 MHz
clocks running, both locks high 3 us before ``board_reset_n`` rose, and the
rise 13 ns before a reference clock edge.

.. list-table:: Simulated release, times after ``board_reset_n`` rises
   :header-rows: 1

   * - reset
     - released
   * - ``reset_reference``
     - 53 ns
   * - ``reset_sdram`` [0]
     - 10,341.75 ns
   * - ``reset_core``
     - 10,346.71 ns
   * - ``reset_tx``
     - 10,349.00 ns
   * - ``phy_reset_n`` [0]
     - 10,000,133 ns

In the same simulation a lock output that fell asserted its resets in the
same instant, and the domains left reset 10,339.7 ns (PLL 0) and
10,338.25 ns (PLL 1) after the lock returned.

Lock loss and register resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Reset events after start-up
   :header-rows: 1
   :widths: 24 32 44

   * - event
     - asserted
     - released
   * - PLL 0 lock falls
     - ``reset_core`` and ``reset_tx`` at once
     - as step 2, counted from the lock's return
   * - PLL 1 lock falls
     - ``reset_sdram`` [3:0] at once
     - as step 2, counted from the lock's return
   * - ``RESET`` bit set
     - its reset, within two reference cycles of the write
     - second edge of the domain's clock after the reference edge that
       follows the write clearing the bit
   * - ``PHY_RESET`` bit set
     - ``phy_reset_n`` [*p*] low within two reference cycles
     - within two reference cycles of the write clearing the bit

A lock loss also sets bit 4 of ``INTERRUPT_STATUS``, and the ``STATUS``
register shows both locks (interface manual, section "Register map").
