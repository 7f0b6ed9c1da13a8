Pin and bank plan
=================

The fragment tracker uses 284 signal pins of the LFE5U-85F in the CABGA756
package, spread over seven of its eight I/O banks. The four SDRAM channels
take the top and right sides at 3.3 V, the four RGMII PHYs and their
management pins take the left side at 2.5 V, and the host bus and board
signals take the bottom bank at 3.3 V. Bank 8 is left to the configuration
flash. Every ball was chosen against the package table of the Trellis
database, and no pin of the pin file ``constraints/embothrium.lpf`` moves
once the board is laid out.

Banks
-----

.. list-table:: Bank use
   :header-rows: 1

   * - bank
     - side
     - VCCIO
     - standard
     - carries
     - pins
     - used
     - spare
   * - 0
     - top
     - 3.3 V
     - LVCMOS33
     - SDRAM channel 0, address bits 12 to 9 of channel 1
     - 56
     - 56
     - 0
   * - 1
     - top
     - 3.3 V
     - LVCMOS33
     - SDRAM channel 1
     - 48
     - 48
     - 0
   * - 2
     - right
     - 3.3 V
     - LVCMOS33
     - SDRAM channel 2
     - 48
     - 48
     - 0
   * - 3
     - right
     - 3.3 V
     - LVCMOS33
     - SDRAM channel 3, address bits 12 to 9 of channel 2, reference clock
     - 64
     - 57
     - 7
   * - 4
     - bottom
     - 3.3 V
     - LVCMOS33
     - QSPI, host interrupt, board reset, heartbeat, LEDs
     - 24
     - 17
     - 7
   * - 6
     - left
     - 2.5 V
     - LVCMOS25
     - RGMII ports 2 and 3, reset and interrupt of PHYs 2 and 3
     - 64
     - 28
     - 36
   * - 7
     - left
     - 2.5 V
     - LVCMOS25
     - RGMII ports 0 and 1, reset and interrupt of PHYs 0 and 1, MDC, MDIO
     - 48
     - 30
     - 18
   * - 8
     - bottom
     - set by the configuration flash
     - none
     - configuration, not used by the design
     - 13
     - 0
     - 13

Pin budget
~~~~~~~~~~

An SDRAM channel needs 52 pins: 32 DQ, 13 address, 2 bank address, RAS_N,
CAS_N, WE_N, one DQM and the clock. The board ties CS_N low and CKE high and
drives the four byte masks of the device from the one DQM pin. Full channels
of 57 pins would need 228 pins, more than the 216 of the top and right
sides. The four channels take 208 of them and the reference clock one more,
which leaves 7 spare, all in bank 3.

An RGMII port needs 12 pins, so the four ports take 48. With MDC, MDIO,
four PHY resets and four PHY interrupts the left side uses 58 of its 112
pins. The bottom bank carries six QSPI pins, the host interrupt, the board
reset, the heartbeat and eight LEDs, 17 of its 24 pins.

In all, 284 of the 352 user pins outside bank 8 are used.

Placement
---------

SDRAM
~~~~~

Each channel is laid out as one run of pins along its side. The 32 DQ pins
form the end of the run nearer the corner of the die, one byte lane after
another, with DQ[31] at the corner and DQ[0] next to the clock. The clock
follows, then DQM, WE_N, CAS_N, RAS_N, BA[0], BA[1] and A[0] to A[12], so
the address and command group lies toward the middle of the side. Channel 1 begins with its four bank 0 pins (A17, B17, C17 and
D17, the pins of bank 0 nearest bank 1), which carry A[12] to A[9].
Channel 2 ends with the first four pins of bank 3 (P28, P29, R26 and T26),
which carry A[9] to A[12]. Both channels therefore cross a bank boundary
only inside the address group, and no byte lane is split.

The seven spare pins of the right side are the other three pins of the
reference clock's PIO tile and the four pins of the tile next to it (AC30,
AB31, AC31, AE31, AB32, AC32 and AE32, where AE32 is the complement of the
PLL input). No SDRAM output switches next to the reference.

RGMII and PHY management
~~~~~~~~~~~~~~~~~~~~~~~~

The two PCLKT pins of bank 7 share one PIO tile at the bank 6 boundary, and
so do the two of bank 6. The two ports of a bank therefore share six tiles
going away from that boundary, with one port on the A and B pins of each
tile and the other on the C and D pins. The receive clock, receive control
and receive data sit in the three tiles nearest the boundary, and the
transmit clock, control and data in the next three. Each receive clock is on
a PCLKT pin and its receive control on the PCLKC pin of the same pair.

.. list-table:: RGMII port placement
   :header-rows: 1

   * - port
     - bank
     - PIO pins
     - receive balls
     - transmit balls
   * - 0
     - 7
     - C, D
     - P6, P7, L7, L6, K5, L4
     - J7, J6, J4, K4, K1, L1
   * - 1
     - 7
     - A, B
     - N6, N7, N3, N4, K6, K7
     - H6, H5, L2, L3, K2, J1
   * - 2
     - 6
     - C, D
     - R7, T7, U6, U7, T4, U5
     - V6, V7, R3, T3, U2, U3
   * - 3
     - 6
     - A, B
     - P5, P4, R6, T6, R4, T5
     - U4, V4, P2, P3, N1, P1

Each list is in the order clock, control, data 0 to 3. The reset and
interrupt of PHYs 0 and 1 take the tile after port 0 and 1 in bank 7 (H2,
H3, J3, K3), MDC and MDIO the tile after that (F2, E1). The reset and
interrupt of PHYs 2 and 3 take the tile after ports 2 and 3 in bank 6 (R1,
T2, W3, Y3).

Bottom bank
~~~~~~~~~~~

The QSPI pins start at the end of bank 4 nearer the middle of the bottom
edge, followed by the host interrupt, the board reset, the heartbeat and
LED 0 to 7. The seven pins nearest the lower right corner are spare.

Clock inputs
------------

.. list-table:: Clock input pins
   :header-rows: 1

   * - clock
     - ball
     - pin function
     - reason
   * - ``clock_reference``
     - AD32
     - LRC_GPLL0T_IN
     - dedicated input of the lower right PLL, so the reference reaches it
       without fabric routing
   * - ``rgmii0_rx_clock``
     - P6
     - PCLKT7_0
     - drives the primary clock network directly
   * - ``rgmii1_rx_clock``
     - N6
     - PCLKT7_1
     - drives the primary clock network directly
   * - ``rgmii2_rx_clock``
     - R7
     - PCLKT6_0
     - drives the primary clock network directly
   * - ``rgmii3_rx_clock``
     - P5
     - PCLKT6_1
     - drives the primary clock network directly

Only the PLL at the lower right site (``EHXPLL_LR``) has the dedicated path
from AD32. The instance of PLL 0 carries ``(* BEL = "X124/Y94/EHXPLL_LR" *)``,
and PLL 1 receives the reference over the primary clock network. The
dedicated path is routed only when the pin's net reaches PLL 0 alone (clock
and reset plan, "PLL settings").

None of the spare pins on the top and right sides is clock capable, so an
SDRAM clock feedback input cannot be added later. The SDRAM capture clock
comes from a PLL output instead.

Timing constraints
~~~~~~~~~~~~~~~~~~

.. list-table:: Frequency constraints
   :header-rows: 1

   * - name
     - kind
     - frequency (MHz)
   * - ``clock_reference``
     - port
     - 25
   * - ``rgmii0_rx_clock`` to ``rgmii3_rx_clock``
     - port
     - 125
   * - ``clock_core``
     - net
     - 93.75
   * - ``clock_tx``, ``clock_tx90``
     - net
     - 125
   * - ``clock_sdram``, ``clock_sdram_phase``
     - net
     - 133.333

The net constraints apply to the clock nets of the top level, which are the
PLL outputs and, for ``clock_tx90`` and ``clock_sdram_phase``, the outputs of
the DCCAs that the clock generation places after the PLL. The top level must
name those nets exactly as listed. For a net that does not exist nextpnr-ecp5
only prints a warning and leaves the clock unconstrained. nextpnr truncates
a period to whole picoseconds, so 133.333 MHz becomes 7,500 ps, exactly the
period of the 25 x 16 / 3 MHz clock.

I/O settings
------------

.. list-table:: I/O buffer settings
   :header-rows: 1

   * - pins
     - settings
     - reason
   * - every SDRAM pin
     - DRIVE=8, SLEWRATE=FAST
     - one device load at 133.33 MHz
   * - RGMII outputs
     - SLEWRATE=FAST, default drive
     - Trellis sets DRIVE only on 3.3 V pins
   * - RGMII inputs, ``clock_reference``, ``qspi_clock``
     - IO_TYPE only
     - driven by the PHY, oscillator or host at all times
   * - ``mdio_clock``, ``phy_reset_n``
     - SLEWRATE=SLOW
     - slow signals
   * - ``mdio_data``, ``phy_interrupt_n``
     - PULLMODE=UP (``mdio_data`` also SLEWRATE=SLOW)
     - open-drain signals that idle high
   * - ``qspi_select_n``
     - PULLMODE=UP
     - the design stays deselected while the host is unpowered
   * - ``qspi_data``
     - DRIVE=8, SLEWRATE=SLOW
     - the host bus is oversampled by the 25 MHz reference, so its edges
       can be slow
   * - ``host_interrupt_n``, ``heartbeat``
     - DRIVE=4, SLEWRATE=SLOW
     - slow single loads
   * - ``board_reset_n``
     - PULLMODE=UP, HYSTERESIS=ON
     - a slow reset edge must not toggle the input
   * - ``led``
     - DRIVE=8, SLEWRATE=SLOW
     - LED current

Ports
-----

The table lists every top-level port bit in the order of the pin file, with
its direction as seen from the FPGA.

==================  ====  ====  ========  ======
port                ball  bank  standard  dir
==================  ====  ====  ========  ======
clock_reference     AD32  3     LVCMOS33  input
sdram0_clock        F13   0     LVCMOS33  output
sdram0_ras_n        F14   0     LVCMOS33  output
sdram0_cas_n        A13   0     LVCMOS33  output
sdram0_we_n         C13   0     LVCMOS33  output
sdram0_dqm          D13   0     LVCMOS33  output
sdram0_bank[0]      E14   0     LVCMOS33  output
sdram0_bank[1]      D14   0     LVCMOS33  output
sdram0_address[0]   C14   0     LVCMOS33  output
sdram0_address[1]   B14   0     LVCMOS33  output
sdram0_address[2]   A14   0     LVCMOS33  output
sdram0_address[3]   F15   0     LVCMOS33  output
sdram0_address[4]   D15   0     LVCMOS33  output
sdram0_address[5]   C15   0     LVCMOS33  output
sdram0_address[6]   A15   0     LVCMOS33  output
sdram0_address[7]   F16   0     LVCMOS33  output
sdram0_address[8]   E16   0     LVCMOS33  output
sdram0_address[9]   D16   0     LVCMOS33  output
sdram0_address[10]  C16   0     LVCMOS33  output
sdram0_address[11]  B16   0     LVCMOS33  output
sdram0_address[12]  A16   0     LVCMOS33  output
sdram0_dq[0]        A11   0     LVCMOS33  inout
sdram0_dq[1]        B11   0     LVCMOS33  inout
sdram0_dq[2]        C11   0     LVCMOS33  inout
sdram0_dq[3]        D11   0     LVCMOS33  inout
sdram0_dq[4]        E11   0     LVCMOS33  inout
sdram0_dq[5]        F11   0     LVCMOS33  inout
sdram0_dq[6]        A10   0     LVCMOS33  inout
sdram0_dq[7]        B10   0     LVCMOS33  inout
sdram0_dq[8]        C10   0     LVCMOS33  inout
sdram0_dq[9]        D10   0     LVCMOS33  inout
sdram0_dq[10]       E10   0     LVCMOS33  inout
sdram0_dq[11]       F10   0     LVCMOS33  inout
sdram0_dq[12]       A9    0     LVCMOS33  inout
sdram0_dq[13]       C9    0     LVCMOS33  inout
sdram0_dq[14]       D9    0     LVCMOS33  inout
sdram0_dq[15]       F9    0     LVCMOS33  inout
sdram0_dq[16]       A8    0     LVCMOS33  inout
sdram0_dq[17]       B8    0     LVCMOS33  inout
sdram0_dq[18]       C8    0     LVCMOS33  inout
sdram0_dq[19]       D8    0     LVCMOS33  inout
sdram0_dq[20]       E8    0     LVCMOS33  inout
sdram0_dq[21]       F8    0     LVCMOS33  inout
sdram0_dq[22]       A7    0     LVCMOS33  inout
sdram0_dq[23]       B7    0     LVCMOS33  inout
sdram0_dq[24]       C7    0     LVCMOS33  inout
sdram0_dq[25]       D7    0     LVCMOS33  inout
sdram0_dq[26]       A5    0     LVCMOS33  inout
sdram0_dq[27]       A4    0     LVCMOS33  inout
sdram0_dq[28]       A3    0     LVCMOS33  inout
sdram0_dq[29]       A2    0     LVCMOS33  inout
sdram0_dq[30]       B4    0     LVCMOS33  inout
sdram0_dq[31]       B3    0     LVCMOS33  inout
sdram1_clock        F20   1     LVCMOS33  output
sdram1_ras_n        F19   1     LVCMOS33  output
sdram1_cas_n        A20   1     LVCMOS33  output
sdram1_we_n         C20   1     LVCMOS33  output
sdram1_dqm          D20   1     LVCMOS33  output
sdram1_bank[0]      E19   1     LVCMOS33  output
sdram1_bank[1]      D19   1     LVCMOS33  output
sdram1_address[0]   C19   1     LVCMOS33  output
sdram1_address[1]   B19   1     LVCMOS33  output
sdram1_address[2]   A19   1     LVCMOS33  output
sdram1_address[3]   F18   1     LVCMOS33  output
sdram1_address[4]   D18   1     LVCMOS33  output
sdram1_address[5]   C18   1     LVCMOS33  output
sdram1_address[6]   A18   1     LVCMOS33  output
sdram1_address[7]   F17   1     LVCMOS33  output
sdram1_address[8]   E17   1     LVCMOS33  output
sdram1_address[9]   D17   0     LVCMOS33  output
sdram1_address[10]  C17   0     LVCMOS33  output
sdram1_address[11]  B17   0     LVCMOS33  output
sdram1_address[12]  A17   0     LVCMOS33  output
sdram1_dq[0]        A22   1     LVCMOS33  inout
sdram1_dq[1]        B22   1     LVCMOS33  inout
sdram1_dq[2]        C22   1     LVCMOS33  inout
sdram1_dq[3]        D22   1     LVCMOS33  inout
sdram1_dq[4]        E22   1     LVCMOS33  inout
sdram1_dq[5]        F22   1     LVCMOS33  inout
sdram1_dq[6]        A23   1     LVCMOS33  inout
sdram1_dq[7]        B23   1     LVCMOS33  inout
sdram1_dq[8]        C23   1     LVCMOS33  inout
sdram1_dq[9]        D23   1     LVCMOS33  inout
sdram1_dq[10]       E23   1     LVCMOS33  inout
sdram1_dq[11]       F23   1     LVCMOS33  inout
sdram1_dq[12]       A24   1     LVCMOS33  inout
sdram1_dq[13]       C24   1     LVCMOS33  inout
sdram1_dq[14]       D24   1     LVCMOS33  inout
sdram1_dq[15]       F24   1     LVCMOS33  inout
sdram1_dq[16]       A25   1     LVCMOS33  inout
sdram1_dq[17]       B25   1     LVCMOS33  inout
sdram1_dq[18]       C25   1     LVCMOS33  inout
sdram1_dq[19]       D25   1     LVCMOS33  inout
sdram1_dq[20]       E25   1     LVCMOS33  inout
sdram1_dq[21]       F25   1     LVCMOS33  inout
sdram1_dq[22]       A26   1     LVCMOS33  inout
sdram1_dq[23]       B26   1     LVCMOS33  inout
sdram1_dq[24]       C26   1     LVCMOS33  inout
sdram1_dq[25]       D26   1     LVCMOS33  inout
sdram1_dq[26]       A28   1     LVCMOS33  inout
sdram1_dq[27]       A29   1     LVCMOS33  inout
sdram1_dq[28]       A30   1     LVCMOS33  inout
sdram1_dq[29]       A31   1     LVCMOS33  inout
sdram1_dq[30]       B29   1     LVCMOS33  inout
sdram1_dq[31]       B30   1     LVCMOS33  inout
sdram2_clock        H27   2     LVCMOS33  output
sdram2_ras_n        K27   2     LVCMOS33  output
sdram2_cas_n        J27   2     LVCMOS33  output
sdram2_we_n         J26   2     LVCMOS33  output
sdram2_dqm          H28   2     LVCMOS33  output
sdram2_bank[0]      K26   2     LVCMOS33  output
sdram2_bank[1]      K28   2     LVCMOS33  output
sdram2_address[0]   L29   2     LVCMOS33  output
sdram2_address[1]   N30   2     LVCMOS33  output
sdram2_address[2]   N29   2     LVCMOS33  output
sdram2_address[3]   L26   2     LVCMOS33  output
sdram2_address[4]   L27   2     LVCMOS33  output
sdram2_address[5]   N27   2     LVCMOS33  output
sdram2_address[6]   N26   2     LVCMOS33  output
sdram2_address[7]   P27   2     LVCMOS33  output
sdram2_address[8]   P26   2     LVCMOS33  output
sdram2_address[9]   P28   3     LVCMOS33  output
sdram2_address[10]  P29   3     LVCMOS33  output
sdram2_address[11]  R26   3     LVCMOS33  output
sdram2_address[12]  T26   3     LVCMOS33  output
sdram2_dq[0]        K29   2     LVCMOS33  inout
sdram2_dq[1]        J29   2     LVCMOS33  inout
sdram2_dq[2]        L30   2     LVCMOS33  inout
sdram2_dq[3]        L31   2     LVCMOS33  inout
sdram2_dq[4]        L32   2     LVCMOS33  inout
sdram2_dq[5]        K32   2     LVCMOS33  inout
sdram2_dq[6]        J32   2     LVCMOS33  inout
sdram2_dq[7]        K31   2     LVCMOS33  inout
sdram2_dq[8]        K30   2     LVCMOS33  inout
sdram2_dq[9]        J30   2     LVCMOS33  inout
sdram2_dq[10]       H30   2     LVCMOS33  inout
sdram2_dq[11]       H31   2     LVCMOS33  inout
sdram2_dq[12]       H32   2     LVCMOS33  inout
sdram2_dq[13]       F32   2     LVCMOS33  inout
sdram2_dq[14]       E32   2     LVCMOS33  inout
sdram2_dq[15]       F31   2     LVCMOS33  inout
sdram2_dq[16]       D32   2     LVCMOS33  inout
sdram2_dq[17]       C32   2     LVCMOS33  inout
sdram2_dq[18]       E30   2     LVCMOS33  inout
sdram2_dq[19]       F30   2     LVCMOS33  inout
sdram2_dq[20]       D31   2     LVCMOS33  inout
sdram2_dq[21]       D30   2     LVCMOS33  inout
sdram2_dq[22]       C31   2     LVCMOS33  inout
sdram2_dq[23]       B32   2     LVCMOS33  inout
sdram2_dq[24]       F28   2     LVCMOS33  inout
sdram2_dq[25]       F29   2     LVCMOS33  inout
sdram2_dq[26]       E29   2     LVCMOS33  inout
sdram2_dq[27]       D29   2     LVCMOS33  inout
sdram2_dq[28]       C30   2     LVCMOS33  inout
sdram2_dq[29]       C29   2     LVCMOS33  inout
sdram2_dq[30]       D28   2     LVCMOS33  inout
sdram2_dq[31]       C28   2     LVCMOS33  inout
sdram3_clock        U30   3     LVCMOS33  output
sdram3_ras_n        T30   3     LVCMOS33  output
sdram3_cas_n        N32   3     LVCMOS33  output
sdram3_we_n         P32   3     LVCMOS33  output
sdram3_dqm          U31   3     LVCMOS33  output
sdram3_bank[0]      R30   3     LVCMOS33  output
sdram3_bank[1]      P30   3     LVCMOS33  output
sdram3_address[0]   P31   3     LVCMOS33  output
sdram3_address[1]   V26   3     LVCMOS33  output
sdram3_address[2]   V27   3     LVCMOS33  output
sdram3_address[3]   V29   3     LVCMOS33  output
sdram3_address[4]   U29   3     LVCMOS33  output
sdram3_address[5]   U28   3     LVCMOS33  output
sdram3_address[6]   T29   3     LVCMOS33  output
sdram3_address[7]   T28   3     LVCMOS33  output
sdram3_address[8]   R29   3     LVCMOS33  output
sdram3_address[9]   U26   3     LVCMOS33  output
sdram3_address[10]  U27   3     LVCMOS33  output
sdram3_address[11]  T27   3     LVCMOS33  output
sdram3_address[12]  R27   3     LVCMOS33  output
sdram3_dq[0]        R32   3     LVCMOS33  inout
sdram3_dq[1]        T31   3     LVCMOS33  inout
sdram3_dq[2]        W30   3     LVCMOS33  inout
sdram3_dq[3]        Y30   3     LVCMOS33  inout
sdram3_dq[4]        T32   3     LVCMOS33  inout
sdram3_dq[5]        U32   3     LVCMOS33  inout
sdram3_dq[6]        V32   3     LVCMOS33  inout
sdram3_dq[7]        W32   3     LVCMOS33  inout
sdram3_dq[8]        Y26   3     LVCMOS33  inout
sdram3_dq[9]        Y27   3     LVCMOS33  inout
sdram3_dq[10]       Y28   3     LVCMOS33  inout
sdram3_dq[11]       W28   3     LVCMOS33  inout
sdram3_dq[12]       Y29   3     LVCMOS33  inout
sdram3_dq[13]       W29   3     LVCMOS33  inout
sdram3_dq[14]       AB26  3     LVCMOS33  inout
sdram3_dq[15]       AC27  3     LVCMOS33  inout
sdram3_dq[16]       AB28  3     LVCMOS33  inout
sdram3_dq[17]       AB27  3     LVCMOS33  inout
sdram3_dq[18]       AC26  3     LVCMOS33  inout
sdram3_dq[19]       AD26  3     LVCMOS33  inout
sdram3_dq[20]       AD27  3     LVCMOS33  inout
sdram3_dq[21]       AE27  3     LVCMOS33  inout
sdram3_dq[22]       AE28  3     LVCMOS33  inout
sdram3_dq[23]       AE29  3     LVCMOS33  inout
sdram3_dq[24]       AB30  3     LVCMOS33  inout
sdram3_dq[25]       AB29  3     LVCMOS33  inout
sdram3_dq[26]       AC28  3     LVCMOS33  inout
sdram3_dq[27]       AD29  3     LVCMOS33  inout
sdram3_dq[28]       W31   3     LVCMOS33  inout
sdram3_dq[29]       Y32   3     LVCMOS33  inout
sdram3_dq[30]       AD30  3     LVCMOS33  inout
sdram3_dq[31]       AE30  3     LVCMOS33  inout
rgmii0_rx_clock     P6    7     LVCMOS25  input
rgmii0_rx_control   P7    7     LVCMOS25  input
rgmii0_rx_data[0]   L7    7     LVCMOS25  input
rgmii0_rx_data[1]   L6    7     LVCMOS25  input
rgmii0_rx_data[2]   K5    7     LVCMOS25  input
rgmii0_rx_data[3]   L4    7     LVCMOS25  input
rgmii0_tx_clock     J7    7     LVCMOS25  output
rgmii0_tx_control   J6    7     LVCMOS25  output
rgmii0_tx_data[0]   J4    7     LVCMOS25  output
rgmii0_tx_data[1]   K4    7     LVCMOS25  output
rgmii0_tx_data[2]   K1    7     LVCMOS25  output
rgmii0_tx_data[3]   L1    7     LVCMOS25  output
rgmii1_rx_clock     N6    7     LVCMOS25  input
rgmii1_rx_control   N7    7     LVCMOS25  input
rgmii1_rx_data[0]   N3    7     LVCMOS25  input
rgmii1_rx_data[1]   N4    7     LVCMOS25  input
rgmii1_rx_data[2]   K6    7     LVCMOS25  input
rgmii1_rx_data[3]   K7    7     LVCMOS25  input
rgmii1_tx_clock     H6    7     LVCMOS25  output
rgmii1_tx_control   H5    7     LVCMOS25  output
rgmii1_tx_data[0]   L2    7     LVCMOS25  output
rgmii1_tx_data[1]   L3    7     LVCMOS25  output
rgmii1_tx_data[2]   K2    7     LVCMOS25  output
rgmii1_tx_data[3]   J1    7     LVCMOS25  output
rgmii2_rx_clock     R7    6     LVCMOS25  input
rgmii2_rx_control   T7    6     LVCMOS25  input
rgmii2_rx_data[0]   U6    6     LVCMOS25  input
rgmii2_rx_data[1]   U7    6     LVCMOS25  input
rgmii2_rx_data[2]   T4    6     LVCMOS25  input
rgmii2_rx_data[3]   U5    6     LVCMOS25  input
rgmii2_tx_clock     V6    6     LVCMOS25  output
rgmii2_tx_control   V7    6     LVCMOS25  output
rgmii2_tx_data[0]   R3    6     LVCMOS25  output
rgmii2_tx_data[1]   T3    6     LVCMOS25  output
rgmii2_tx_data[2]   U2    6     LVCMOS25  output
rgmii2_tx_data[3]   U3    6     LVCMOS25  output
rgmii3_rx_clock     P5    6     LVCMOS25  input
rgmii3_rx_control   P4    6     LVCMOS25  input
rgmii3_rx_data[0]   R6    6     LVCMOS25  input
rgmii3_rx_data[1]   T6    6     LVCMOS25  input
rgmii3_rx_data[2]   R4    6     LVCMOS25  input
rgmii3_rx_data[3]   T5    6     LVCMOS25  input
rgmii3_tx_clock     U4    6     LVCMOS25  output
rgmii3_tx_control   V4    6     LVCMOS25  output
rgmii3_tx_data[0]   P2    6     LVCMOS25  output
rgmii3_tx_data[1]   P3    6     LVCMOS25  output
rgmii3_tx_data[2]   N1    6     LVCMOS25  output
rgmii3_tx_data[3]   P1    6     LVCMOS25  output
phy_reset_n[0]      J3    7     LVCMOS25  output
phy_interrupt_n[0]  K3    7     LVCMOS25  input
phy_reset_n[1]      H2    7     LVCMOS25  output
phy_interrupt_n[1]  H3    7     LVCMOS25  input
phy_reset_n[2]      W3    6     LVCMOS25  output
phy_interrupt_n[2]  Y3    6     LVCMOS25  input
phy_reset_n[3]      R1    6     LVCMOS25  output
phy_interrupt_n[3]  T2    6     LVCMOS25  input
mdio_clock          F2    7     LVCMOS25  output
mdio_data           E1    7     LVCMOS25  inout
qspi_clock          AM28  4     LVCMOS33  input
qspi_select_n       AM29  4     LVCMOS33  input
qspi_data[0]        AL28  4     LVCMOS33  inout
qspi_data[1]        AK28  4     LVCMOS33  inout
qspi_data[2]        AK32  4     LVCMOS33  inout
qspi_data[3]        AJ32  4     LVCMOS33  inout
host_interrupt_n    AM30  4     LVCMOS33  output
board_reset_n       AL30  4     LVCMOS33  input
heartbeat           AK31  4     LVCMOS33  output
led[0]              AJ31  4     LVCMOS33  output
led[1]              AM31  4     LVCMOS33  output
led[2]              AL32  4     LVCMOS33  output
led[3]              AG28  4     LVCMOS33  output
led[4]              AG29  4     LVCMOS33  output
led[5]              AJ28  4     LVCMOS33  output
led[6]              AH28  4     LVCMOS33  output
led[7]              AH30  4     LVCMOS33  output
==================  ====  ====  ========  ======

Spare pins
----------

.. list-table:: Spare balls
   :header-rows: 1

   * - bank
     - balls
   * - 3
     - AC30, AB31, AC31, AE31, AB32, AC32, AE32
   * - 4
     - AG30, AK29, AK30, AH32, AG32, AJ29, AJ30
   * - 6
     - T1, U1, V1, W1, Y7, Y6, Y5, W5, Y4, W4, AB7, AC6, AB5, AB6, AC7, AD7,
       AD6, AE6, AE5, AE4, AB3, AB4, AC5, AD4, W2, Y1, AD3, AE3, AC3, AB2,
       AC2, AE2, AB1, AC1, AD1, AE1
   * - 7
     - C5, D5, C4, C3, D4, E4, F4, F5, B1, C2, D3, D2, F3, E3, C1, D1, F1, H1

Pin check
---------

``tools/check_pins.py`` checks the pin file against the Trellis package
table and the plan in ``tools/pin_plan.json``, which gives the bank of every
port bit, the standard of every bank, the required pin functions, the clock
frequencies and the spare count of each side. It fails when a port is
missing or placed twice, a ball is used twice or is not in the package, a
pin is in a bank other than its planned one or in bank 8, an I/O standard
does not match the VCCIO of its bank, a receive clock is not on a PCLKT pin,
the reference is not on LRC_GPLL0T_IN, a frequency constraint is missing or
wrong, or the pin file contains a statement that nextpnr-ecp5 would ignore
without a message. With ``--doc`` it also compares the port table above with
the pin file, and with ``--netlist`` the top-level ports of a yosys JSON
netlist with the plan.

.. list-table:: Exit status
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - every check passed
   * - 1
     - at least one check failed, each failure is printed
   * - 2
     - the check could not run, for example because ``iodb.json`` is missing

``tools/check_pinout_doc.py`` compares the tables of this plan with the pin
file and the plan file. It fails when a port of the port table is placed on
another ball or has another standard in the pin file, when a port placed or
given an IO_TYPE in the pin file has no row or a row names a port that the
pin file does not place, when a bank or direction differs from the plan,
when the RGMII placement, clock input or frequency constraint tables differ
from the pin file, when a spare ball carries a port, when a used or spare
count of the bank table does not add up, and when a row of any of these
tables cannot be parsed. It exits with 2 when a file or a table is missing.
The I/O settings other than IO_TYPE and the balls named in the text are not
compared.

The Trellis database is found through ``TRELLIS_DB`` or at
``/usr/local/share/trellis/database``, and ``--iodb`` names the file
directly. ``tests/pins/run_negative.sh`` runs the check on the pin file and
on each deliberately broken copy in ``tests/cases/pins``, runs
``tools/check_pinout_doc.py`` on this plan, and passes only when the pin file
and the tables are accepted and every copy is rejected with its expected
message.
