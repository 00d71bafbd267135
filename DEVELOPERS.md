# Working on KOLGUYEV-SIC

## Build folder

Build products go to `build/`, which is never committed. Make it a link to a
folder outside the checkout, so that a fresh clone starts empty and large
databases stay off the source disk:

    git clone <this repository> kolguyev
    cd kolguyev
    cache=/var/cache/kolguyev-$(date +%Y%m%d-%H%M)
    mkdir -p $cache && ln -s $cache build

Everything under `build/` is
rebuilt by make from committed files. A stage reruns when the content of its
inputs changes (its stamp under `build/*/stamps/` holds their hashes), not
when only their dates do.

## Threads

Every tool call takes its thread count from `TOOL_THREADS` (4 unless set), so
that runs repeat exactly. Give it on make's command line, and run at most
three such makes side by side on a 15-core machine, each in a checkout and
build folder of its own. Two makes in one build folder race on the stamps:
one may read a stamp half written by the other and rebuild a level from its
floorplan, with whatever thread count it was given. The stamps hold the
inputs' content, not the thread count, so after such a mix-up delete
`build/*/stamps/` and rebuild with the pinned count. CI (`.ci/run`) runs its
jobs side by side in one build folder all the same, since each builds
levels and stamps of its own, and the second ECO revision's patched sources,
which two of them read, are made before they start.

## Sign-off from a clean checkout

    make signoff TOOL_THREADS=4

rebuilds both levels and both ECO revisions to GDS and views, runs `signoff
run` on `sic_column`, then `sic_top`, `sic_top_eco` and `sic_top_eco2` (the top
reads the partition's run, so the order matters), and then the project's own
checks, and then the same for the speed grade (`sic_column_hs`,
`sic_top_hs`). It takes about three hours and up to 40 GB. Run it without `-j`: the top's
stages hash the partition's views, which a parallel make would read before
the partition's flow has written them, and the own checks take the layouts
as they stand and start no stage, so they too rely on the serial order (a
`make -j2 signoff-t4` ran `pin-budgets-t4` before the top existed). To build
a top while its partition's sign-off runs, start `make t4-top-gds
T4_TOP_AFTER=` (or the level's own build target) in the same checkout first,
then the serial `make signoff`. Add
`SIGNOFF_FLAGS=--record` after a change that moves the recorded figures, and
commit `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` applies the release bars.
The design is signed off only when one such run ends in `SIGNOFF PASS` at
every level and every own check passes. Until then each miss stands in
`signoff/pending` with its figure.

## Working on one stage

Each stage has its own target (`make column-cts`, `make top-route`,
`make eco-route`, listed in `flow/*.mk`); it reruns what changed upstream and
stops there. Judge a change at placement or global route before routing in
detail. Between layouts, `signoff run CONFIG --only slack,electrical --out
build/signoff/NAME-try` gives the timing in a few minutes; give every `--only`
run an `--out` of its own, since a run empties its folder first. Run one
whole sign-off at a time.

The second ECO revision starts from the first one's routed database. Its RTL
and testbench changes are patches in `eco/error_mask/`, which `make eco2-src`
applies to copies under `build/sic_top_eco2/src`; sign-off's design file for
the revision names those copies, so run `make eco2-src` before any `signoff
run` on it. Its layout stage picks spares by query, so a new base needs no
edit of the change's script, but it stops where a load it must move reaches
registers of both sides.

The ECO revision moves the base's `dl_out` pins by a file,
`eco/dl_out_pins.csv`, made from the base's final DEF. Whenever the base's
pins move (a new top netlist can move them), its pins stage stops on the
mismatch: run `make eco-pin-order` and commit the new file.

## Records

`runs/runs.csv` has a row for every run that decided something, and a short
record in `runs/` for each of them. Figures in the documents name the run
that made them.

## The speed grade

`flow/speed_grade.mk` builds `sic_column_hs` and `sic_top_hs` with the
standard grade's make rules, run by make again with the grade's folders
(`build/sic_column_hs`, `build/sic_top_hs`), constraints and session script.
The session (`flow/sic_column_hs/session.tcl`, `flow/sic_top_hs/session.tcl`)
lists the standard files that the grade replaces; every other stage script
is the standard grade's, unchanged. Use the `hs-` targets (`make
hs-column-route`, `make hs-top-route`, `make own-checks-hs`), never the
standard targets with the grade's folders by hand: the top's rules export the
partition's views, and only the grade's rules give the grade's own.

## The four-tap derivative

`flow/four_tap.mk` and `flow/four_tap_top.mk` build `sic_column_t4` and
`sic_top_t4` with the standard make rules, run by make again with the
derivative's folders (`build/t4/src`, `build/sic_column_t4`,
`build/sic_top_t4`), its patched sources and its session scripts. `make
t4-src` copies `rtl/` and `tb/` into `build/t4/src` and applies the patches of
`derivative/t4/` with no fuzz; every other derivative target makes it first.
The sessions (`flow/sic_column_t4/session.tcl`, `flow/sic_top_t4/session.tcl`)
only set settings that the standard stage scripts read, each with a default
that keeps the released layouts. After changing a standard stage script,
rebuild the released levels and compare their DEFs with the last sign-off's
before committing. Use the `t4-` targets (`make t4-column-route`, `make
t4-top-route`, `make own-checks-t4`, `make t4-bench`). `T4_TOP_AFTER=` lets
the top build on the partition's views as they stand, without making the
partition first.

