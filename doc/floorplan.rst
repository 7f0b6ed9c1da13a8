Floorplan
=========

The floorplan fixes every block RAM of the design except the statistics
store to an EBR site and holds the logic of each cache bank in a rectangle
over its block RAMs. It is the script ``flow/floorplan.py``, which
nextpnr-ecp5 runs before placement (``--pre-place`` in
``flow/place_route.sh``). All other cells are placed by nextpnr.

The tables of this manual are printed by ``tools/floorplan_table.py`` from
the ``groups``, ``regions`` and ``columns`` lists and the ``site`` function
of the script, and are not edited by hand. ``tools/floorplan_table.py
--check doc/floorplan.rst`` fails when a table is missing here or differs
from the script.

EBR map
-------

The plan uses four rows of 52 EBR sites. A site is named by the column and
row of its tile and the EBR index within the tile (``X22/Y46/EBR0``). Each
group is a run of consecutive sites in one row, and the memories whose
instance names start with the group's instance are given its sites in the
order of their names.

.. list-table:: EBR groups
   :header-rows: 1

   * - unit
     - instance
     - row (Y)
     - first site
     - last site
     - sites
   * - hold buffer 0
     - ``lane[0].hold``
     - 22
     - ``X4/Y22/EBR0``
     - ``X22/Y22/EBR0``
     - 9
   * - hold buffer 1
     - ``lane[1].hold``
     - 22
     - ``X24/Y22/EBR1``
     - ``X42/Y22/EBR1``
     - 9
   * - SDRAM channel 0 crossing FIFOs
     - ``channel[0].io``
     - 22
     - ``X44/Y22/EBR2``
     - ``X46/Y22/EBR3``
     - 2
   * - SDRAM channel 1 crossing FIFOs
     - ``channel[1].io``
     - 22
     - ``X49/Y22/EBR0``
     - ``X51/Y22/EBR1``
     - 2
   * - cache bank 1
     - ``channel[1].bank``
     - 22
     - ``X53/Y22/EBR2``
     - ``X120/Y22/EBR3``
     - 30
   * - RGMII port 0 FIFOs
     - ``lane[0].port``
     - 46
     - ``X4/Y46/EBR0``
     - ``X10/Y46/EBR3``
     - 4
   * - RGMII port 1 FIFOs
     - ``lane[1].port``
     - 46
     - ``X13/Y46/EBR0``
     - ``X19/Y46/EBR3``
     - 4
   * - cache bank 0
     - ``channel[0].bank``
     - 46
     - ``X22/Y46/EBR0``
     - ``X89/Y46/EBR1``
     - 30
   * - request queues 0
     - ``channel[0].queues``
     - 46
     - ``X91/Y46/EBR2``
     - ``X100/Y46/EBR2``
     - 5
   * - request queues 1
     - ``channel[1].queues``
     - 46
     - ``X102/Y46/EBR3``
     - ``X111/Y46/EBR3``
     - 5
   * - SDRAM channel 2 crossing FIFOs
     - ``channel[2].io``
     - 46
     - ``X114/Y46/EBR0``
     - ``X116/Y46/EBR1``
     - 2
   * - RGMII port 2 FIFOs
     - ``lane[2].port``
     - 70
     - ``X4/Y70/EBR0``
     - ``X10/Y70/EBR3``
     - 4
   * - RGMII port 3 FIFOs
     - ``lane[3].port``
     - 70
     - ``X13/Y70/EBR0``
     - ``X19/Y70/EBR3``
     - 4
   * - request queues 2
     - ``channel[2].queues``
     - 70
     - ``X22/Y70/EBR0``
     - ``X31/Y70/EBR0``
     - 5
   * - request queues 3
     - ``channel[3].queues``
     - 70
     - ``X33/Y70/EBR1``
     - ``X42/Y70/EBR1``
     - 5
   * - cache bank 2
     - ``channel[2].bank``
     - 70
     - ``X44/Y70/EBR2``
     - ``X111/Y70/EBR3``
     - 30
   * - SDRAM channel 3 crossing FIFOs
     - ``channel[3].io``
     - 70
     - ``X114/Y70/EBR0``
     - ``X116/Y70/EBR1``
     - 2
   * - hold buffer 2
     - ``lane[2].hold``
     - 82
     - ``X4/Y82/EBR0``
     - ``X22/Y82/EBR0``
     - 9
   * - hold buffer 3
     - ``lane[3].hold``
     - 82
     - ``X24/Y82/EBR1``
     - ``X42/Y82/EBR1``
     - 9
   * - cache bank 3
     - ``channel[3].bank``
     - 82
     - ``X53/Y82/EBR2``
     - ``X120/Y82/EBR3``
     - 30

A cache bank's 30 memories are not taken in name order. The line memories
take both ends of the bank's run, and the head tags, head store, line tags
and waiter memory take the middle, because the way choice joins the head
store's key match with the line tag hits. The script stops with an error
when a group matches no memory or has more memories than sites, when a site
or a memory is given twice, or when a bank memory belongs to none of those
five parts.

.. list-table:: EBR rows
   :header-rows: 1

   * - row (Y)
     - sites
     - in a group
     - outside every group
   * - 22
     - 52
     - 52
     - 0
   * - 46
     - 52
     - 50
     - 2
   * - 70
     - 52
     - 50
     - 2
   * - 82
     - 52
     - 48
     - 4

The statistics store belongs to no group, and nextpnr places it on sites
that the groups leave free.

Placement regions
-----------------

The logic cells of each cache bank, its request queues, its verdict sender
and the bank side of its three links (instances ``channel[c].bank``,
``channel[c].queues``, ``channel[c].verdict_link``,
``channel[c].command_sender``, ``channel[c].write_sender`` and
``channel[c].read_receiver``) are constrained to the bank's rectangle.
Coordinates are tile columns (X) and rows (Y), and both bounds are inside
the rectangle.

.. list-table:: Placement regions
   :header-rows: 1

   * - bank
     - X
     - Y
     - width
     - height
     - EBR row (Y)
     - overlaps bank
   * - 0
     - 14 to 97
     - 34 to 58
     - 84
     - 25
     - 46
     - 1, 2
   * - 1
     - 50 to 125
     - 8 to 34
     - 76
     - 27
     - 22
     - 0
   * - 2
     - 36 to 119
     - 56 to 82
     - 84
     - 27
     - 70
     - 0, 3
   * - 3
     - 50 to 125
     - 68 to 93
     - 76
     - 26
     - 82
     - 2

The static placer keeps every constrained cell inside its rectangle, but it
fails to spread a bank into a rectangle much smaller than twice the bank's
area, so the rectangles overlap. The script stops when it finds fewer than
1,000 logic cells for a bank, which means that the instance names have
changed. Setting ``FLOORPLAN_REGIONS=0`` in the environment of nextpnr
leaves the logic to the placer and keeps the EBR map.

Routed placement
----------------

This section will hold the picture of the routed placement of the release
seed. Pictures of routed runs are drawn by ``tools/placement_picture.py``
from the routed netlist, one colour per unit, and are kept with the run
records as ``runs/*-routed-*.png``, with the date, the commit and the seed
in the file name.
