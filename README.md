# Juazeiro-RDM

Juazeiro-RDM is the 5G NR LDPC rate de-matcher of a handset modem, with bit
deinterleaver and HARQ soft combining. It cuts the demapper's LLR stream into
code blocks, undoes the bit interleave of each one, combines it with the soft
bits of its HARQ process and hands the combined circular buffer to the LDPC
decoder and back to the HARQ store. It is built on the ASAP7 PDK at 1.35 GHz
in three levels: the top `rdm_top`, the front partition `rdm_front` and four
copies of the combining slice `rdm_slice`, with 80 fakeram_256x64 SRAMs.

<img src="runs/rdm_top-routed.png" width="640" alt="Routed top level: u_front and u_slice0 to u_slice3 above the spine strip along the south edge">

## Release 1.2

Release 1.2 is the current release. Both revisions, the base and the ECO
revision (ECO 1 in the slice, ECO 2 in the top), give SIGNOFF PASS at every
level in its release run: one `make signoff` from a clean checkout of commit
97a167a at 4 layout threads, on 2026-12-26 from 00:11 to 02:19
(`runs/release-1.2.rst`, which lists the SHA-256 of every routed DEF and
GDS). The project's own checks pass on both revisions. The commits after
it add one cost point to the bench (commit bbc2dab, run on the front's
bench, mutants and coverage checks alone) and change documents. Against
Release 1.1 it changes:

- The RTL, after freeze: a bank queue entry of the front takes its next word
  as its bank writes the old one. At Qm 2 the row stage had waited one or
  two cycles at every code block boundary (15.813 LLRs per cycle at E 2,704).
  Between code blocks of one Qm and E it now waits at none, and runs of them
  at Qm 2, 4, 6 and 8 take the interface's ceil(E / 16) + 1 cycles per code
  block; where Qm or E changes, a boundary can still cost up to 9 cycles more
  (`runs/rtl-front-boundary-wait.rst`).
- The constraints: shift mode leaves `scan_en` free, so that sign-off, the
  flow gate, flat timing and the hand-off constraint files time it to every
  SE pin and clock gate test enable at SS and FF, within the 0 to 1500 ps
  that every port has in shift. The integration notes give chip integration
  that budget (section Scan).
- The flow: each scan chain is stitched again in clock-tree order once the
  tree is built, so that hold repair no longer pads the shift paths
  (`flow/common/scan_order.tcl`, `runs/scan-chain-order.rst`); a clock slew
  guard grows clock drivers on the routed wires; the front's routed repair
  aims for 5 ps of setup; and the front's clock nets inside the tree are
  routed first, with a length limit, since one of them went round the SRAM
  columns and missed the slew limit (`tools/`, record of the release run).
- The bench: `qm_sweep` ends with the front's rate and cost per code block.

Release 1.1 against Release 1.2, per level (release runs of both):

| Level | Hold cells at SI pins | All hold cells | Standard-cell area (um2) | Power at the workload | First global route overflow (tracks) | Setup SS / hold FF at sign-off |
|---|---|---|---|---|---|---|
| rdm_slice | 7,027 -> 62 | 10,336 -> 3,663 | 7,516 -> 7,051 | 122.6 -> 122.6 mW | 873 -> 1,092 | +22.0 / +13.2 -> +22.5 / +10.0 ps |
| rdm_front | 6,906 -> 1,348 | 8,887 -> 5,020 | 7,762 -> 7,410 | 128.8 -> 128.8 mW | 1,667 -> 2,926 | +5.2 / +6.5 -> +21.8 / +8.7 ps |
| rdm_top | 8,447 -> 106 | 11,797 -> 4,067 | 7,298 -> 6,856 | 640.9 -> 641.0 mW | 3 -> 12 | +23.0 / +10.4 -> +23.1 / +12.2 ps |
| ECO slice | 7,027 -> 62 | 10,329 -> 3,653 | 7,534 -> 7,069 | 122.6 -> 122.6 mW | as base | +18.7 / +8.5 -> +21.0 / +10.0 ps |
| ECO top | 8,447 -> 106 | 11,797 -> 4,067 | 7,300 -> 6,859 | 641.0 -> 641.1 mW | as base | +21.6 / +10.2 -> +19.0 / +12.2 ps |

Hold cells at SI pins are counted by `make hold-cells` (every cell that
hold repair inserted, followed through its chain of hold cells to the pins
where it ends). The count fell by 99.1%, 80.5% and 98.7%; the front's
1,348 stands close to its limit of 1,381, a fifth of Release 1.1's count.
The first global route's overflow follows the exact placement by hundreds
of tracks; the front's rose from 1,453 in a trial of the flow alone to
2,926 with the row-stage change, and the detailed router clears it at
every level.

## Targets and measured results

"Release run" is the `make signoff` of commit 97a167a (2026-12-26, 00:11
to 02:19): its whole sign-off runs of the base slice, front and top and of
the ECO slice and ECO top, and its own checks of both revisions
(`runs/release-1.2.rst`). Power and IR drop are estimates, since the
SRAM's model gives only the power that its Liberty states; no level's
worst timing path runs through the SRAM's typical-only timing view.

| Target | Specification | Base | ECO revision | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | slice, front, top PASS | slice, top PASS (front unchanged) | release run |
| Core clock, setup at SS with 5% OCV, routed and extracted | >= 0 ps | slice +22.5, front +21.8, top +23.1 ps | slice +21.0, top +19.0 ps | release run |
| Hold at FF (and SS) | >= 0 ps | slice +10.0, front +8.7, top +12.2 ps | slice +10.0, top +12.2 ps | release run |
| Setup and hold in shift, `scan_en` included | >= 0 ps at SS and FF | `scan_en` setup +2,358 / +1,651 / +1,390 ps (slice, front, top, SS), hold +31.0 / +143.8 / +55.1 ps (FF) | slice +2,357 / +32.0 ps, top +1,390 / +55.0 ps | release run |
| ECO instances added plus moved | <= 400 per ECO | - | slice 287, top 25 | release run |
| Flat timing across the levels, between registers | >= 0 ps at SS and FF, both modes | setup +17.2 ps (SS), hold +10.0 ps (FF) | setup +12.8 ps, hold +10.0 ps | release run, own checks |
| Clock arrival across levels | within 37 ps (5% of the period, the project's own bound) | 13.3 ps SS, 24.7 ps FF | 13.3 ps SS, 24.8 ps FF | release run, own checks |
| Scan chains, shift at 5 ns | every chain shifts | all 17 chains (13 at the top, longest 6,383 flops) | all 17 chains | release run, own checks |
| No control output unknown after reset | none | none, RTL and netlists | none, RTL and netlists | release run, own checks |
| Throughput, workload llr_in_per_cycle | >= 15.84 | 15.984 | 15.984 | release run |
| Front intake at Qm 2, E 2,704 and 3,202 (bench `qm_sweep`) | >= 15.84 (99% of 16) | 15.906 and 15.845 | 15.906 and 15.845 | release run |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 29/30, 20/20; front 27/30, 19/20; top 29/30, 18/20 | slice 29/30, 20/20; top 29/30, 18/20 | release run |
| Coverage, lines and branches | >= 90% | slice 99.5% / 99.5%, front 100% / 100%, top 99.7% / 99.7% | slice 99.5% / 99.5%, top 99.7% / 99.7% | release run |
| SLVT share per level | <= 25% | slice 3.4%, front 7.7%, top 2.4% | slice 3.6%, top 2.4% | release run, own checks |
| Starting utilization | 56% slice, 54% front | 56.0%, 54.0% | floorplans kept | release run, own checks |
| Channels between partitions | <= 12 um | 10.85 to 11.34 um | outline and partitions kept | release run, own checks |
| Read-modify-write, read to write-back | <= 7 cycles | 6 cycles; the assertion fires 1,052 times when the write-back is delayed | 6 cycles; fires 1,312 times when delayed | release run, own checks |
| Static IR drop | 3% per rail (0.75% per partition, 2.25% top) | slice 0.28% VDD, 0.25% VSS, front 0.21%, 0.22%, top 0.66% VDD, 0.67% VSS | slice as base, top 0.66% VDD, 0.67% VSS | release run |
| Output slew at the partitions' pins | 320 ps | top electrical check passes (worst 237 ps) | passes (worst 237 ps) | release run |
| Routing layers | partitions M1-M6, top M1-M7 | met | met | release run |
| DRC, LVS | clean | clean at every level | clean | release run |
| Clock insertion in the partitions | about 220 ps at SS (the plan's figure) | slice 266.9 ps mean register arrival (LVT); missed after three attempts, best 256.0 ps | as base | `runs/partitions-clock-insertion.rst` |
| Global-route overflow | zero at every level | slice 1,092, front 2,926 tracks at the first global route (cleared by the detailed router); missed after three attempts | as base | release run, `runs/partitions-overflow.rst` |

`tb/pending`, the list of open items that the sign-off lock holds, has two
rows, the two partition targets above, each missed after three different
attempts. Its overflow row still gives the figures of the trial of the flow
alone (slice 1,092, front 1,453), since the list is locked; the release
run's front reads 2,926. A HARQ store that answers after
500 to 900 cycles leaves a full-size stream just under 99% over its first
12 code blocks (`runs/bench-survivors.rst`); no sign-off check judges it.
The front's mutants check in the release run caught 27 of 30 (19 of 20 in
control). Two of its four survivors lie in the new row-stage rule: a cost
point added to `qm_sweep` after the run catches one (28 of 30 in a run of
the front's bench, mutants and coverage checks on commit bbc2dab; with it
the bench and gatesim checks pass at all five configurations on the
release run's netlists), and the other changed no cycle in any simulation
(`runs/rtl-front-boundary-wait.rst`). Where Qm or E changes between code
blocks, the front can still take up to 9 cycles more than ceil(E / 16) + 1
at the boundary; no test covers that yet.

## Release 1.1

Release 1.1 is the ECO revision of the frozen RTL: the base front, the ECO 1
slice (symmetric saturation, `eco/slice_symmetric_saturation.patch`) in all
four places and the ECO 2 top (drain start on credit for the whole code
block, `eco/top_block_credit.patch`), with the base kept buildable beside
it. Its release run, `make signoff` of commit 7516320 on 2026-12-25, gave
SIGNOFF PASS at every level of both revisions (`runs/release-1.1.rst`). To
build it again, check out that commit beside this one (`git worktree add
../rdm-1.1 7516320`) and run `make signoff` there with an empty `build/` at
the pinned 4 layout threads; the sign-off lock passes there with the lock
of today. Release 1.0 (commit b6d79fe, `runs/release-1.0.rst`) had the same
RTL and a third pending row, the front's flow-gate setup.

`make views` writes both revisions' hand-off views with a manifest, and
`doc/integration.rst` tells chip integration how to use them, including the
decoder pool that each revision needs and the `scan_en` budget.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (what `.ci/run` calls): the sign-off command's lock, design, bench, mutants and coverage checks at each level, the flow of every level through detailed routing to GDS, the floorplan check, `signoff run --early` on each placed level, equivalence of each routed netlist to its RTL, the flow's stop conditions, flat timing, and the own checks (scan shift, four-state reset, targets, hold cells on the shift paths) |
| `make signoff` | Every level from a clean checkout to GDS and the ECO revision, the whole sign-off command at each level of both revisions one at a time (with `--record`, each passing only on SIGNOFF PASS), and the own checks on both revisions beside them (`scripts/release.sh`, log in `build/release/`); it runs outside CI |
| `make bench` | Every testbench run in the simulator |
| `make front-sweep` | Every ordered pair of code block settings back to back at full rate, in eight parts side by side, with a monitor in the front's row stage; fails when the row stage waits at more boundaries than `FRONT_SWEEP_LIMIT` (1); outside CI, about 3 minutes |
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
| `tb/` | Reference model, top-level testbench and the models of the SRAM and clock-gate cells, with `tb/pending`, the list of open items, which the sign-off lock holds, and in `tb/sweep/` the row-stage monitor of the boundary sweep |
| `models/` | Murphi models of the message protocol and the slice's read-modify-write |
| `constraints/` | SDC of each level by mode |
| `flow/` | Floorplan, macro and pin placement, power grid, scan and repair scripts of each level |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, with the locked limits |
| `scripts/` | The floorplan check, flow gate, flat timing, targets, the boundary sweep's summary and the CI steps |
| `tests/cases/` | Inputs written for the project's own checks |
| `runs/` | Run table, run records and layout pictures |
| `tools/` | Everything that names the team's tools |
