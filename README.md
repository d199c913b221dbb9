# Juazeiro-RDM

Juazeiro-RDM is the 5G NR LDPC rate de-matcher of a handset modem, with bit
deinterleaver and HARQ soft combining. It cuts the demapper's LLR stream into
code blocks, undoes the bit interleave of each one, combines it with the soft
bits of its HARQ process and hands the combined circular buffer to the LDPC
decoder and back to the HARQ store. It is built on the ASAP7 PDK at 1.35 GHz
in three levels: the top `rdm_top`, the front partition `rdm_front` and four
copies of the combining slice `rdm_slice`, with 80 fakeram_256x64 SRAMs.

<img src="runs/rdm_top-routed.png" width="640" alt="Routed top level: u_front and u_slice0 to u_slice3 above the spine strip along the south edge">

Every level of both revisions gives SIGNOFF PASS in the release run of
Release 1.0: one `make signoff` from a clean checkout of commit b6d79fe at
4 layout threads, on 2026-12-24 from 15:04 to 19:49 (`runs/release-1.0.rst`).
It built every level to GDS, made the ECO revision's slice and top, signed
off the base slice, front and top and the ECO slice and top one at a time,
and ran the project's own checks on both revisions, which all pass. Its
layouts are byte-equal to those of the closure runs before it (layouts of
commits 19782ad, 464c51e and 6d42580, ECO stage of commit 9747727). The
RTL was frozen at commit 4cbb252, with one change after freeze
(`runs/rtl-front-desc-error.rst`), and the die outline is 696.654 x 278.64 um
(2.5:1), derived in the design specification (section Floorplan).

Since Release 1.0 the head has changed the flow, not the RTL: the routed
repair of the front and the top reads the constraints again on the
extracted wires, so that it repairs against the same port budget register
as the flow gate and sign-off; the top's clock trunk no longer needs top
registers west of the front and ends every delay line beside its tap; and
the ECO stage reads the constraints on the extracted wires before it
measures the base (commits b69e79b and deaac1b, record The top and the ECO
stage on changed partition views). The front's flow gate now passes
(+0.8 ps where Release 1.0's front read -3.7 ps), so its pending row is
gone. Trial builds of this state pass every own check on both revisions,
but no `make signoff` has been run on it yet: the targets table below holds
Release 1.0's figures, and the head's trial figures follow it.

## Targets and measured results

"Release run" is the `make signoff` of commit b6d79fe (2026-12-24, 15:04
to 19:49): its whole sign-off runs of the base slice at 15:10, front at 15:38
and top at 16:26, and of the ECO slice at 16:02 and ECO top at 18:16, and its
own checks of both revisions (`runs/release-1.0.rst`). The earlier closure
runs on the same layouts gave the same figures (`runs/signoff-closure.rst`,
`runs/eco-slice-saturation.rst`, `runs/eco-top-block-credit.rst`). "Est."
marks a figure that rests on the SRAM's typical-only timing view.

| Target | Specification | Base | ECO revision | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | slice, front, top PASS | slice, top PASS (front unchanged) | release run |
| Core clock, setup at SS with 5% OCV, routed and extracted | >= 0 ps | slice +22.0, front +8.5 (est.), top +0.4 ps | slice +18.7, top +0.3 ps | release run |
| Hold at FF (and SS) | >= 0 ps | slice +13.2, front +6.5, top +11.3 ps | slice +8.5, top +11.3 ps | release run |
| ECO instances added plus moved | <= 400 per ECO | - | slice 286, top 34 | release run |
| Flat timing across the levels, between registers | >= 0 ps at SS and FF, both modes | setup +0.8 ps (SS), hold +10.1 ps (FF) | setup +0.8 ps, hold +9.7 ps | release run, own checks |
| Clock arrival across levels | within 37 ps (5% of the period, the project's own bound) | 28.3 ps SS, 23.8 ps FF | 28.3 ps SS, 23.7 ps FF | release run, own checks |
| Scan chains, shift at 5 ns | every chain shifts | all 17 chains (13 at the top, longest 6,383 flops) | all 17 chains | release run, own checks |
| No control output unknown after reset | none | none, RTL and netlists | none, RTL and netlists | release run, own checks |
| Throughput, workload llr_in_per_cycle | >= 15.84 | 15.984 | 15.984 | release run |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 29/30, 20/20; front 28/30, 19/20; top 29/30, 18/20 | slice 29/30, 20/20; top 29/30, 18/20 | release run |
| Coverage, lines and branches | >= 90% | slice 99.5% / 99.5%, front 100% / 100%, top 99.7% / 99.7% | slice 99.5% / 99.5%, top 99.7% / 99.7% | release run |
| SLVT share per level | <= 25% | slice 3.3%, front 6.9%, top 3.3% | slice 3.4%, top 3.3% | release run, own checks |
| Starting utilization | 56% slice, 54% front | 56.0%, 54.0% | floorplans kept | release run, own checks |
| Channels between partitions | <= 12 um | 10.75 to 11.34 um | outline and partitions kept | release run, own checks |
| Read-modify-write, read to write-back | <= 7 cycles | 6 cycles; the assertion fires 1,052 times when the write-back is delayed | 6 cycles; fires 1,312 times when delayed | release run, own checks |
| Static IR drop | 3% per rail (0.75% per partition, 2.25% top) | slice 0.24%, front 0.28%, top 0.66% VDD, 0.67% VSS | slice 0.24%, top 0.67% | release run |
| Output slew at the partitions' pins | 320 ps | top electrical check passes | passes | release run |
| Routing layers | partitions M1-M6, top M1-M7 | met | met | release run |
| DRC, LVS | clean | clean at every level | clean | release run |
| Clock insertion in the partitions | about 220 ps at SS (the plan's figure) | slice 266.9 ps mean register arrival (LVT); missed after three attempts, best 256.0 ps | as base | `runs/partitions-clock-insertion.rst` |
| Global-route overflow | zero at every level | slice 873, front 1,667 tracks (cleared by the detailed router); missed after three attempts, best trials 796 and 551 | as base | `runs/partitions-overflow.rst` |

Release 1.0 carried three rows in `signoff/pending`: the front's setup of
-3.7 ps on one output path under its own 16 fF output load, as the flow gate
times it (sign-off's port budget, at 5 fF, read +8.5 ps), and the two
partition targets above, each missed after three different attempts, with
their best figures and causes. The head keeps only the two partition rows.
The top's setup margin in Release 1.0's sign-off is thin (+0.4 ps, from the
`hwb_ready` port to the writeback port's clock gate), and the top carries
about 3,100 more hold buffers than before its clock trunk, on scan links
between clock-gate subtrees (`runs/top-clock-structure.rst`).

Head, trial builds of commit deaac1b's scripts (build E of the record The
top and the ECO stage on changed partition views):

| Figure | Target | Base | ECO revision |
|---|---|---|---|
| Flow gate setup at SS / hold at FF | >= 0 ps | slice +18.3 / +13.4, front +0.8 / +10.0, top +26.4 / +11.5 ps | slice +12.3 / +9.7, top +15.4 / +11.5 ps |
| Sign-off timing checks, front (`--only timing`) | >= 0 ps | setup +5.2, hold +6.5 ps | front unchanged |
| Flat timing between registers, setup SS / hold FF | >= 0 ps | +0.8 / +10.0 ps | +0.8 / +9.7 ps |
| Clock arrival across levels, SS / FF | within 37 ps | 19.3 / 24.9 ps | 19.4 / 24.9 ps |
| ECO instances added plus moved | <= 400 | - | slice 286, top 26 (the ECO stage's own count) |
| Scan shift, four-state runs, targets | pass | pass | pass |
| Whole sign-off run of the top, alone in the trial build | SIGNOFF PASS | 28 checks pass (setup +23.0, hold +10.4 ps, DRC on 392 windows, LVS); FAIL on levels and record, which need the partitions' own runs in the same build and compare with Release 1.0's recorded figures | 26 checks pass (setup +21.6, hold +10.2 ps, frozen, ECO instances 26 of 400, DRC, LVS); power, IR, levels and goals fail for want of the ECO slice's own run in the same build, record against Release 1.0's figures |

A CI run of a clean clone of commit deaac1b repeated build E's layouts
byte for byte at every level and at the ECO top. The slice and the ECO slice
are byte-equal to Release 1.0's, and their whole runs there stand. The
front has had no whole run in this state. The tops' whole runs above ran
without the partitions' runs beside them, so their power and IR drop count
the partitions only as their Liberty states them, and they are not
sign-off; no `make signoff` has run on this state.

## Release 1.0

Release 1.0 is the ECO revision: the base front, the ECO 1 slice
(symmetric saturation, `eco/slice_symmetric_saturation.patch`) in all four
places and the ECO 2 top (drain start on credit for the whole code block,
`eco/top_block_credit.patch`), merged into one GDS, with the base kept
buildable beside it. `make views` writes both revisions' hand-off views with
a manifest, and `doc/integration.rst` tells chip integration how to use them,
including the decoder pool that each revision needs (at least the largest
`dec_beats`, 816 beats at full size, for the ECO revision).

The release run (`make signoff` from a clean checkout of commit b6d79fe at
4 layout threads, 15:04 to 19:49 on 2026-12-24) gives SIGNOFF PASS at every
level of both revisions, and every own check passes on both
(`runs/release-1.0.rst`, figures in `runs/signoff.csv`). The release carries
the open items above, which `signoff/pending` lists with their figures and
causes.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (what `.ci/run` calls): the sign-off command's lock, design, bench, mutants and coverage checks at each level, the flow of every level through detailed routing to GDS, the floorplan check, `signoff run --early` on each placed level, equivalence of each routed netlist to its RTL, the flow's stop conditions, flat timing, and the own checks (scan shift, four-state reset, targets) |
| `make signoff` | Every level from a clean checkout to GDS and the ECO revision, the whole sign-off command at each level of both revisions one at a time (with `--record`, each passing only on SIGNOFF PASS), and the own checks on both revisions beside them (`scripts/release.sh`, log in `build/release/`); it runs outside CI |
| `make bench` | Every testbench run in the simulator |
| `make model` | The Murphi protocol models (needs the Debian package rumur; not part of CI) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `final-LEVEL`, `abstract-LEVEL` | One stage of one level, under `build/LEVEL/`; a stage runs again when its inputs' content changes |
| `make flow-gate`, `make flat-timing` | The flow's stop conditions on each final database, and timing across the hierarchy |
| `make check-floorplan` | The floorplan and scan check on every level, and its refusal of a bad layout |
| `make -k checks` (`REVISION=eco`) | The project's own checks: scan shift, four-state reset run, targets, flow gate, flat timing, each with its bad input on the base; with `REVISION=eco` on the ECO revision, under `build/checks/eco/` |
| `make equivalence-LEVEL` | Equivalence of a level's netlist to its RTL |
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
| `tb/` | Reference model, top-level testbench and the models of the SRAM and clock-gate cells |
| `models/` | Murphi models of the message protocol and the slice's read-modify-write |
| `constraints/` | SDC of each level by mode |
| `flow/` | Floorplan, macro and pin placement, power grid, scan and repair scripts of each level |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, with the locked limits and the pending list |
| `scripts/` | The floorplan check, flow gate, flat timing, targets and the CI steps |
| `tests/cases/` | Inputs written for the project's own checks |
| `runs/` | Run table, run records and layout pictures |
| `tools/` | Everything that names the team's tools |
