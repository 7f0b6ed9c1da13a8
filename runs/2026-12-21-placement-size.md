# Whole-design placement after the set-associative bank

The first netlist with the set-associative table did not place. The run
used the pre-placement floorplan of `flow/floorplan.py`, re-planned for 30
EBRs per bank (one bank per EBR row, 200 EBRs placed, the statistics store
left to the placer), on a synthesis of the work tree between the bank's
first build and its final one.

| netlist | LUT4 | CCU2C | DPR16X4 | FF | EBR | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| `9a514ce` (direct-mapped) | 43,659 | 4,442 | 464 | 45,122 | 174 | 57,516 (68 %) | 45,122 (53 %) |
| work tree, bank mid-change | 50,381 | 5,031 | 512 | 66,428 | 202 | 66,930 (80 %) | 65,968 (78 %) |
| `d9c5095` | 50,964 | 5,032 | 512 | 67,032 | 202 | not packed | |
| `a458a6d` | 50,500 | 5,042 | 512 | 52,584 | 202 | 67,109 (80 %) | 52,124 (62 %) |

```
Info: ⌁   group COMB pre-spacer utilisation 80.02% (target 70.00%)
Info: ⌁   group FF pre-spacer utilisation 78.87% (target 70.00%)
Info: ⌁   group RAM pre-spacer utilisation 97.12% (target 70.00%)
Info: Strict legalising 97347 cells...
```

With `--placer static` the strict legalisation of 97,347 cells had not
finished after 90 minutes and the run was stopped; the same placer took
about 13 minutes in all for `9a514ce`. With `--placer heap` on the same
netlist, the first analytical iteration took 94 s and the second 1,093 s
(`legal = 1465203`), and that run was stopped too. Neither placement was
routed, so no timing exists for this netlist.

The cause is size. The four banks grew from about 7,000 LUT4 and 6,500
flip-flops each to 9,177 LUT4 and 12,034 flip-flops (bank alone, yosys
`stat`), because the fifteen-stage pipeline carries the operation's fields
(179 bits) through every stage, the 248-bit head entry through ten, the
head and line tag words (116 bits) through thirteen and the 177-bit payload
through eight. Together with the 202 EBRs, flip-flops at 79 % leave the
placer too little room. The fix is to carry less through the bank's
pipeline, not to change placer settings.

## After the bank's second reads

`a458a6d` reads the head entry and tag words again near the bank's write
stage instead of carrying them, which brings each bank from 12,034 to 8,422
flip-flops. Its netlist was placed on seeds 1 to 4 side by side with
`--placer static` and the same floorplan. Logic stays at 80 %, flip-flops
fall to 62 %, and strict legalisation now finishes:

```
Info: ⌁   group COMB pre-spacer utilisation 80.24% (target 70.00%)
Info: ⌁   group FF pre-spacer utilisation 62.32% (target 70.00%)
Info: Strict legalising 85002 cells...
Info: HPWL after legalise: 705512.000000 (delta: 104093.250000)
Info:   at iteration #30: temp = 0.000000, timing cost = 2057, wirelen = 639932
```

The four placements were in the annealing refinement (iteration 30,
wirelength 639,932 to 646,679 across the seeds, still falling slowly) about
35 minutes after the start when the runs were stopped to free the machine
for the last CI check; until then they had shared it with two full-length
simulations and a CI run. No seed was routed, so no timing exists for the set-associative
design. The next step is routing these seeds on an unloaded machine, and
cutting logic cells: the rules engine is about 2,300 LUT4 per bank and the
177-bit payload still travels through eight stages.
