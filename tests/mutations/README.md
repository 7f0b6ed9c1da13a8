# Planted faults

`table.tsv` is written by `tools/draw_mutations.py`, which draws a line of a
file and a fault from its fixed list of operators and appends the row. Rows
are never edited. A row leaves the table only when its line no longer exists
or its faulty copy does not build, and later draws only add rows.
`tools/run_mutations.sh` plants each fault in a copy of the tree and fails
unless the named suite reports a failed check.

| row | drawn with |
|---|---|
| 1 | `--seed 1 --file rtl/rgmii_tx.v --suite unit-rgmii --operators equal_to_unequal,and_to_or,constant_plus_one,drop_negation` |
| 2 | `--seed 2 --file rtl/sdram_controller.v --suite unit-sdram --operators equal_to_unequal,and_to_or,constant_plus_one,less_to_less_equal` |
| 3 | `--seed 3 --file rtl/qspi_slave.v --suite unit-host --operators equal_to_unequal,and_to_or,constant_plus_one,drop_negation` |
| 4 | `--seed 4 --file constraints/embothrium.lpf --suite pins --operators frequency_down,io_type_swap` |
| 5 | `--seed 5 --file rtl/cache_bank.v --suite bank --operators equal_to_unequal,and_to_or,constant_plus_one,drop_negation` |
| 6 | `--seed 6 --file rtl/fragment_parser.v --suite core --operators equal_to_unequal,and_to_or,constant_plus_one,drop_negation` |
| 7 | `--seed 7 --file rtl/request_crossbar.v --suite core --operators equal_to_unequal,and_to_or,constant_plus_one,drop_negation` |
| 8 | `--seed 8 --file rtl/verdict_merge.v --suite core --operators equal_to_unequal,and_to_or,constant_plus_one,drop_negation` |
| 9 | `--seed 9 --file rtl/scanner.v --suite bank --operators equal_to_unequal,and_to_or,constant_plus_one,drop_negation` |
| 10 | `--seed 10 --file constraints/embothrium.lpf --suite pins --operators frequency_down` |
| 11 | `--seed 11 --file rtl/verdict_merge.v --suite core --operators equal_to_unequal,and_to_or,constant_plus_one,drop_negation` |
| 12 | `--seed 12 --file rtl/request_crossbar.v --suite core --operators equal_to_unequal,and_to_or,constant_plus_one,drop_negation` |
| 13 | `--seed 13 --file rtl/link_receiver.v --suite core --operators equal_to_unequal,and_to_or,constant_plus_one,drop_negation` |

Rows 5 to 11 were drawn on the tree of `d9c5095`, and drawing them again there
with the arguments above gives the same rows. Row 7, in the crossbar's old
bank-side queues, left the table when the queues moved beside the banks,
and rows 12 and 13 were drawn on the tree of `3e6c5ac` with the draw's row
number corrected to follow row 11.
