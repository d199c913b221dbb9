# Juazeiro-RDM

Juazeiro-RDM is the 5G NR LDPC rate de-matcher of a handset modem, with bit
deinterleaver and HARQ soft combining. It cuts the demapper's LLR stream into
code blocks, undoes the bit interleave of each one, combines it with the soft
bits of its HARQ process and hands the combined circular buffer to the LDPC
decoder and back to the HARQ store. It is built on the ASAP7 PDK at 1.35 GHz
in three levels: the top `rdm_top`, the front partition `rdm_front` and four
copies of the combining slice `rdm_slice`, with 80 fakeram_256x64 SRAMs.

<img src="runs/rdm_top-routed.png" width="640" alt="Routed top level: u_front and u_slice0 to u_slice3 above the spine strip along the south edge">

## Release 1.2, in progress: hold padding off the scan shift paths

Release 1.2 changes the flow, not the RTL, the interface, the floorplans or
the outline. Once each level's clock tree is built, and before any timing
repair, every scan chain is stitched again along a walk down its clock tree,
so that consecutive flops share their clock path down to the same leaf or
clock gate (`flow/common/scan_order.tcl`; the front walks tile by tile over
32 um squares). The chains keep their number, ports, pins, lengths and the
top's pin order. On the routed wires a clock slew guard grows the driver of
any clock net over 300 ps before the routed repair (`tools/`), and the
front's routed repair aims for 5 ps of setup. The diagnosis, the trials and
the figures are in `runs/scan-chain-order.rst`. The testbench is held fixed:
`tb/` is locked, and `tb/pending` is the one list of open items.

Status: the release run, one `make signoff` from a clean checkout, has not
been run yet, so Release 1.1 below stays the signed-off release. The figures
here are from a trial build, `make` of commit b6b9c64 in an empty build
folder at 4 layout threads (2026-12-25, 12:01 to 12:19): whole sign-off runs
with `--record` of its slice (SIGNOFF PASS, 12:10), front (SIGNOFF PASS,
12:48), top (SIGNOFF PASS, 13:14) and ECO slice (SIGNOFF PASS, 14:45,
after its first run was lost), runs of the ECO top's checks in parts
without DRC: lock to rtl, equivalence, LVS, routing, gatesim, mutants
(29 of 30, 18 of 20 in control), slack, electrical, clocks and IR drop
(0.67%) pass; its power and levels checks had no verdict by the end of the
session, since the ECO slice's run, which they read, was being made again, and the own checks on both revisions (all
pass, hold-cell count included).

Before (Release 1.1 run) and after (trial build), per level:

| Level | Hold cells at SI pins | All hold cells | Standard-cell area (um2) | Power at the workload | First global route overflow (tracks) | Setup SS / hold FF at sign-off |
|---|---|---|---|---|---|---|
| rdm_slice | 7,027 -> 62 | 10,336 -> 3,663 | 7,516 -> 7,051 | 122.6 -> 122.6 mW | 873 -> 1,092 | +22.0 / +13.2 -> +22.5 / +10.0 ps |
| rdm_front | 6,906 -> 1,274 | 8,887 -> 4,257 | 7,762 -> 7,424 | 128.8 -> 128.9 mW | 1,667 -> 1,453 | +5.2 / +6.5 -> +13.6 / +8.8 ps |
| rdm_top | 8,447 -> 110 | 11,797 -> 3,431 | 7,298 -> 6,846 | 640.9 -> 641.1 mW | 3 -> 9 | +23.0 / +10.4 -> +13.2 / +11.7 ps |
| ECO slice | 7,027 -> 62 | 10,329 -> 3,653 | 7,534 -> 7,069 | 122.6 -> 122.6 mW | as base | +18.7 / +8.5 -> +21.0 / +10.0 ps |
| ECO top | 8,447 -> 110 | 11,797 -> 3,431 | 7,300 -> 6,849 | not measured (run unfinished) | as base | +21.6 / +10.2 -> +13.6 / +11.7 ps (timing checks only) |

Hold cells at SI pins are counted by `make hold-cells` (every cell that hold
repair inserted, followed through its chain of hold cells to the pins where
it ends); they fall by 99.1%, 81.6% and 98.7%, past the 80% asked, the
front by a small margin (1,274 against 1,381). Power at the workload barely
moves: the padding was about 7% of the cell area but a small share of the
power. The first global route's overflow moved both ways: it follows the
exact chain order by hundreds of tracks (the slice read 817, 839 and 1,092
for three orders of nearly equal wire), so the recovered room did not lower
the pending row at the slice or the top. ECO 1 adds 287 cells (0 moved) and
ECO 2 adds 24 and moves 5, each proved equal to its patched RTL by the
equivalence check of a clean-clone CI run, whose layouts are byte-equal to
the build's (34 steps passed, with an empty HOME); ECO 2's
changed paths read -97.5 ps on the new base before its repair and +12.7 ps
after. Against Release 1.1 the front gained setup and hold and the top
gained hold; the slice lost 3.2 ps of hold (its worst hold path, a shift
link, now sits at the repair's 10 ps margin, where Release 1.1's padding
had overshot to 13.2 ps) and the top lost 9.8 ps of setup (the input
`llr_data[114]` into its port register, which is clocked 72 ps before the
mean arrival that the input budget counts from and is padded for hold);
the record names both paths. The ECO top lost setup the same way (+21.6 ->
+13.6 ps, the same input) and gained hold (+10.2 -> +11.7 ps); the ECO slice
gained both.

Release 1.1 is the signed-off release. Every level of both revisions gives
SIGNOFF PASS in its release run: one `make signoff` from a clean checkout of commit 7516320 at
4 layout threads, on 2026-12-25 from 02:49 to 07:25 (`runs/release-1.1.rst`).
It built every level to GDS, made the ECO revision's slice and top, signed
off the base slice, front and top and the ECO slice and top one at a time,
and ran the project's own checks on both revisions, which all pass. The
RTL was frozen at commit 4cbb252, with one change after freeze
(`runs/rtl-front-desc-error.rst`), and the die outline is 696.654 x 278.64 um
(2.5:1), derived in the design specification (section Floorplan).

Release 1.1 changes the flow of Release 1.0 (commit b6d79fe), not its RTL:
the routed repair of the front and the top reads the constraints again on
the extracted wires, so that it repairs against the same port budget
register as the flow gate and sign-off; the top's clock trunk no longer
needs top registers west of the front and ends every delay line beside its
tap; and the ECO stage reads the constraints on the extracted wires before
it measures the base (commits b69e79b and deaac1b, record The top and the
ECO stage on changed partition views). The front's flow gate passes
(+0.8 ps where Release 1.0's front read -3.7 ps), so its pending row is
gone. After the run, commit b0a2d24 added a pace case to the testbench,
which catches a front mutant that had survived (`runs/bench-survivors.rst`);
on Release 1.1's netlists the changed bench passes the command's bench and
gatesim checks at every configuration.

## Targets and measured results

"Release run" is the `make signoff` of commit 7516320 (2026-12-25, 02:49
to 07:25): its whole sign-off runs of the base slice at 02:56, front at 03:20
and top at 04:05, and of the ECO slice at 03:40 and ECO top at 05:41, and
its own checks of both revisions (`runs/release-1.1.rst`). The slice and
the ECO slice are byte-equal to Release 1.0's and repeat its figures.
"Est." marks a figure that rests on the SRAM's typical-only timing view.

| Target | Specification | Base | ECO revision | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | slice, front, top PASS | slice, top PASS (front unchanged) | release run |
| Core clock, setup at SS with 5% OCV, routed and extracted | >= 0 ps | slice +22.0, front +5.2 (est.), top +23.0 ps | slice +18.7, top +21.6 ps | release run |
| Hold at FF (and SS) | >= 0 ps | slice +13.2, front +6.5, top +10.4 ps | slice +8.5, top +10.2 ps | release run |
| ECO instances added plus moved | <= 400 per ECO | - | slice 286, top 26 | release run |
| Flat timing across the levels, between registers | >= 0 ps at SS and FF, both modes | setup +0.8 ps (SS), hold +10.0 ps (FF) | setup +0.8 ps, hold +9.7 ps | release run, own checks |
| Clock arrival across levels | within 37 ps (5% of the period, the project's own bound) | 19.3 ps SS, 24.9 ps FF | 19.4 ps SS, 24.9 ps FF | release run, own checks |
| Scan chains, shift at 5 ns | every chain shifts | all 17 chains (13 at the top, longest 6,383 flops) | all 17 chains | release run, own checks |
| No control output unknown after reset | none | none, RTL and netlists | none, RTL and netlists | release run, own checks |
| Throughput, workload llr_in_per_cycle | >= 15.84 | 15.984 | 15.984 | release run |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 29/30, 20/20; front 28/30, 19/20; top 29/30, 18/20 | slice 29/30, 20/20; top 29/30, 18/20 | release run (front 29/30 with the bench of b0a2d24, trial run) |
| Coverage, lines and branches | >= 90% | slice 99.5% / 99.5%, front 100% / 100%, top 99.7% / 99.7% | slice 99.5% / 99.5%, top 99.7% / 99.7% | release run |
| SLVT share per level | <= 25% | slice 3.3%, front 6.9%, top 1.6% | slice 3.4%, top 1.6% | release run, own checks |
| Starting utilization | 56% slice, 54% front | 56.0%, 54.0% | floorplans kept | release run, own checks |
| Channels between partitions | <= 12 um | 10.75 to 11.34 um | outline and partitions kept | release run, own checks |
| Read-modify-write, read to write-back | <= 7 cycles | 6 cycles; the assertion fires 1,052 times when the write-back is delayed | 6 cycles; fires 1,312 times when delayed | release run, own checks |
| Static IR drop | 3% per rail (0.75% per partition, 2.25% top) | slice 0.24%, front 0.28%, top 0.66% VDD, 0.67% VSS | slice 0.24%, top 0.66% VDD, 0.67% VSS | release run |
| Output slew at the partitions' pins | 320 ps | top electrical check passes (worst 266 ps) | passes | release run |
| Routing layers | partitions M1-M6, top M1-M7 | met | met | release run |
| DRC, LVS | clean | clean at every level | clean | release run |
| Clock insertion in the partitions | about 220 ps at SS (the plan's figure) | slice 266.9 ps mean register arrival (LVT); missed after three attempts, best 256.0 ps | as base | `runs/partitions-clock-insertion.rst` |
| Global-route overflow | zero at every level | slice 873, front 1,667 tracks (cleared by the detailed router); missed after three attempts, best trials 796 and 551 | as base | `runs/partitions-overflow.rst` |

`tb/pending` (the one list of open items that the sign-off lock allows beside the locked testbench) holds two rows, the two partition targets above, each
missed after three different attempts, with their best figures and causes.
The front's flow-gate setup passes with 0.8 ps to spare, because its routed
repair stops at zero slack against the port budget. The top carries about
11,800 hold buffers (10,719 in Release 1.0). ECO 2's cost depends on how
the base's repair shaped the drain's credit logic: on a top rebuilt on
other front views (build B) its changed paths read -194 ps, beyond the ECO
stage's reach, and on Release 1.1's -65 ps, closed with 26 instances
(`runs/top-rebuilt-base.rst`). The testbench measured two intake limits
below what the specification had derived (`runs/bench-survivors.rst`): the
front takes at most ceil(E / 16) + 1 cycles for each code block, so 99% of
the demapper's rate needs E of about 1,600 when E is a multiple of 16 and
up to about 3,000 otherwise, rather than 1,050, and a
HARQ store that answers after 500 to 900 cycles leaves a full-size stream
just under 99% over its first 12 code blocks. The RTL is frozen, and
neither is judged by a sign-off check.

## Release 1.1

Release 1.1 is the ECO revision: the base front, the ECO 1 slice
(symmetric saturation, `eco/slice_symmetric_saturation.patch`) in all four
places and the ECO 2 top (drain start on credit for the whole code block,
`eco/top_block_credit.patch`), merged into one GDS, with the base kept
buildable beside it. `make views` writes both revisions' hand-off views with
a manifest, and `doc/integration.rst` tells chip integration how to use them,
including the decoder pool that each revision needs (at least the largest
`dec_beats`, 816 beats at full size, for the ECO revision).

The release run (`make signoff` from a clean checkout of commit 7516320 at
4 layout threads, 02:49 to 07:25 on 2026-12-25) gives SIGNOFF PASS at every
level of both revisions, and every own check passes on both
(`runs/release-1.1.rst`; `runs/signoff.csv` held its figures until the
Release 1.2 trial above recorded its own at four levels; the ECO top's
row is still Release 1.1's). The release carries the two open
partition targets above, which `tb/pending` lists with their figures and
causes (the overflow row now with the trial's figures). Release 1.0 (commit b6d79fe,
`runs/release-1.0.rst`) had the same RTL and a third pending row, the
front's flow-gate setup.

To build Release 1.1 again: its flow, RTL and constraints are those of
commit 1d93f57, which adds to 7516320 only the bench's pace case and
documents, and whose testbench equals the one now locked (`signoff lock`
passes there). `git worktree add ../rdm-1.1 1d93f57`, then `make signoff`
in `../rdm-1.1` with an empty `build/` at the pinned 4 layout threads
rebuilds it; at 7516320 itself the lock check now fails, since the locked
testbench carries the later pace case.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (what `.ci/run` calls): the sign-off command's lock, design, bench, mutants and coverage checks at each level, the flow of every level through detailed routing to GDS, the floorplan check, `signoff run --early` on each placed level, equivalence of each routed netlist to its RTL, the flow's stop conditions, flat timing, and the own checks (scan shift, four-state reset, targets, hold cells on the shift paths) |
| `make signoff` | Every level from a clean checkout to GDS and the ECO revision, the whole sign-off command at each level of both revisions one at a time (with `--record`, each passing only on SIGNOFF PASS), and the own checks on both revisions beside them (`scripts/release.sh`, log in `build/release/`); it runs outside CI |
| `make bench` | Every testbench run in the simulator |
| `make model` | The Murphi protocol models (needs the Debian package rumur; not part of CI) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `final-LEVEL`, `abstract-LEVEL` | One stage of one level, under `build/LEVEL/`; a stage runs again when its inputs' content changes |
| `make flow-gate`, `make flat-timing` | The flow's stop conditions on each final database, and timing across the hierarchy |
| `make check-floorplan` | The floorplan and scan check on every level, and its refusal of a bad layout |
| `make -k checks` (`REVISION=eco`) | The project's own checks: scan shift, four-state reset run, targets, flow gate, flat timing, each with its bad input on the base; with `REVISION=eco` on the ECO revision, under `build/checks/eco/` |
| `make equivalence-LEVEL` | Equivalence of a level's netlist to its RTL |
| `make hold-cells` (`REVISION=eco`), `make hold-cells-bad` | The hold cells of each level's final netlist, those that end at a scan flop's SI pin apart, against a fifth of Release 1.1's counts; and its refusal of a bad netlist |
| `make eco`, `make eco-equivalence-LEVEL` | The ECO revision: the patches in `eco/` applied to a copy, the changes made on the routed slice and top, and each changed netlist proved equal to the patched RTL |
| `make views` (`views-base`, `views-eco`) | Hand-off views of each level and revision under `build/views/`, with a manifest of the run and commit (see `doc/integration.rst`) |

The project needs the installed sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator and the team's own synthesis, place and
route, simulation and equivalence tools. `tools/README.rst` lists those tools,
their versions and which one runs each step. `build/` holds every result and
is never committed.

Layout runs use 4 threads in CI and in `make signoff` (`PNR_THREADS`, fixed in
`tools/pnr.mk`). The router's and placer's results depend on the thread
count, so a figure repeats exactly only at that count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, partition signals, design review, protocol models, integration notes |
| `rtl/` | SystemVerilog of the three levels, one module per file, with the shared package and the SRAM and clock-gate wrappers in `rtl/common/` |
| `tb/` | Reference model, top-level testbench and the models of the SRAM and clock-gate cells, locked, with `tb/pending`, the list of open items |
| `models/` | Murphi models of the message protocol and the slice's read-modify-write |
| `constraints/` | SDC of each level by mode |
| `flow/` | Floorplan, macro and pin placement, power grid, scan and repair scripts of each level |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, with the locked limits |
| `scripts/` | The floorplan check, flow gate, flat timing, targets and the CI steps |
| `tests/cases/` | Inputs written for the project's own checks |
| `runs/` | Run table, run records and layout pictures |
| `tools/` | Everything that names the team's tools |
