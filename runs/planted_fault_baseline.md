# planted_fault_baseline.md  Planted-fault targets run on the unplanted tree

## Cause

`scripts/mutants.py` counted a row as caught whenever its make target failed
on the planted copy. A target that already failed on the tree would have
caught every fault planted for it, including one that changed nothing it
checks. `test-ab_arbiter` is such a target, since it fails on the tree with
the nine `failing_run` lines of known miss K33. M3 was caught for the right
reason, but only a look at its log could show that.

## Fix

Every target named by the table now runs first on an unplanted copy of the
tracked files, in the same way as on a planted copy, and one pass rule
judges both (testbench document 16.2). A target that does not pass on the
tree gets a `FAIL` line, and its rows fail without being planted. Known
misses are accepted only from rows of `tests/known_misses.tsv` listed under
the target itself, so `test-ab_arbiter` got its own K33 row. Each run is
started under GNU `timeout`, because a first version killed only `make` at
its time-out and left the Verilator build running.

The lines of `make mutants` on `c69198e` for the tree were:

```
test-packer on the unplanted tree: 829 passed, 0 failed
test-decoder on the unplanted tree: 6879 passed, 0 failed
test-ab_arbiter on the unplanted tree: 1518 passed, 9 failed, every failure a listed known miss (K33)
test-pins on the unplanted tree: 15 passed, 0 failed
M3 eq-ne rtl/arbiter/ab_arbiter.v: caught by test-ab_arbiter (exit 2, 1485 passed, 32 failed, first unlisted: FAIL [first_copy_either_line] A leads six packets, then B leads six: context 0 carried 12 )
4 passed, 0 failed
```

## Bad inputs

Four inputs were run in a scratch clone of `da11973`, with the script of
`c69198e`, outside the repository, each with one row. The pin file of the
clone had `sram_dq[0]` moved to site AG1, which `check_pins.py` rejects
(`AG1 is in bank 8 (bottom), plan allows bank 6 or 7`). The results of the
former script and of the new one are listed in the following table.

| Input | Row | Former script | New script |
|---|---|---|---|
| pin file already rejected | M4 | caught, 1 passed, 0 failed | `FAIL test-pins does not pass on the unplanted tree (exit 2, 14 passed, 1 failed ...)`, 0 passed, 1 failed |
| `VERILATOR=verilator-missing` | M1 | caught, 1 passed, 0 failed | `FAIL test-packer does not pass on the unplanted tree (exit 2, 0 passed, 1 failed, first unlisted: FAIL [packer] Verilator build failed)`, 0 passed, 1 failed |
| K33 row of `test-ab_arbiter` removed | M3 | caught, 1 passed, 0 failed | `FAIL test-ab_arbiter does not pass on the unplanted tree (exit 2, 1518 passed, 9 failed ...)`, 0 passed, 1 failed |
| `--timeout 2` | M1 | not run | `FAIL test-packer does not pass on the unplanted tree (time-out after 2 s)`, 0 passed, 1 failed, no build process left |

The whole table in the clone with the rejected pin file gave M1 to M3
caught and M4 not counted (3 passed, 1 failed, 68 s).

## Time

The step took 39.7 s before and 74 s after on the tree, because each of the
four targets now runs twice. The planted copies take the same time as
before. In `scripts/ci.sh` on `9af3b90` the step took 68 s (4 passed, 0
failed), and the whole run gave 10 passed, 0 failed in 11.5 minutes.

## Not checked

No row has yet shown the case in which a planted copy fails only on lines
of a listed known miss, which the rule reports as survived. No row that
does not build has been met, and such a copy is still counted as caught by
the failed build. The table has no way to mark a fault shown to be
equivalent.
