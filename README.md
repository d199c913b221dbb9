# Juazeiro-RDM

Juazeiro-RDM is the 5G NR LDPC rate de-matcher of a handset modem, with bit
deinterleaver and HARQ soft combining. It cuts the demapper's LLR stream into
code blocks, undoes the bit interleave of each one, combines it with the soft
bits of its HARQ process and hands the combined circular buffer to the LDPC
decoder and back to the HARQ store. It is built on the ASAP7 PDK at 1.35 GHz
in three levels: the top `rdm_top`, the front partition `rdm_front` and four
copies of the combining slice `rdm_slice`, with 80 fakeram_256x64 SRAMs.

<img src="runs/rdm_top-routed.png" width="640" alt="Routed top level: u_front and u_slice0 to u_slice3 above the spine strip along the south edge">

## Release 1.4

Release 1.4 is the current release. Both revisions, the base and the ECO
revision (ECO 1 in the slice, ECO 2 in the top), give SIGNOFF PASS at every
level in its release run (`runs/release-1.4.rst`, which lists the SHA-256
of every routed DEF and GDS). That run is one `make signoff` from a clean
checkout of commit 9781389 at 4 layout threads, on 2026-12-26 from 09:35,
which signed off the slice, the front and the ECO slice and whose top run
failed the port skew check. After the flow's mend (commit e2ca351) the top
and the ECO top were laid out again on the same build, and their whole runs
and both revisions' own checks were made again, from 11:14 to 12:43. The
project's own checks pass on both revisions. Against Release 1.3 it changes:

- The RTL, after freeze: the front's write choice no longer prefers a row
  that is in its head word, whose word goes to a boundary word and not to
  the bank. The row stage now waits at none of the 65,536 ordered pairs of
  (Qm, E / Qm mod 64) that `make front-sweep` drives, where it waited at
  one, for one cycle (`runs/rtl-front-boundary-wait.rst`). The change adds
  no flop, and the front widens by one site to 122.688 um.
- The flow: after the clock alignment the top takes single delay buffers
  out of the tree above port registers that lag the port registers' mean
  arrival by over 25 ps, which brought `u_hwb_port`'s registers from 55.5
  to 32.1 ps of port skew at SS (bound 37.0 ps). The scan stitch follows a
  buffer that feeds both a chain's last flop's function and its way to
  `scan_out`, which the top's new placement gave chain 12.
- The top's sign-off power sources: the bump feed points generated again
  from the routed top.
- The bench: `qm_sweep` costs Qm 6 code blocks of E 2,688 and 3,060 in
  turn, 362 cycles a pair (363 before the change), and `make front-sweep`
  allows no waiting boundary.

Release 1.3 against Release 1.4, per level (release runs of both):

| Level | Hold cells at SI pins | All hold cells | Standard-cell area (um2) | Power at the workload | First global route overflow (tracks) | Setup SS / hold FF at sign-off |
|---|---|---|---|---|---|---|
| rdm_slice | 62 -> 62 | 3,663 -> 3,663 | 7,051 -> 7,051 | 122.6 -> 122.6 mW | 1,092 -> 1,092 | +22.5 / +10.0 -> +22.5 / +10.0 ps |
| rdm_front | 911 -> 815 | 4,057 -> 3,808 | 8,003 -> 8,029 | 128.7 -> 129.3 mW | 6,467 -> 6,969 | +15.4 / +9.8 -> +10.7 / +9.5 ps |
| rdm_top | 106 -> 83 | 4,203 -> 3,397 | 6,807 -> 6,742 | 641.2 -> 641.5 mW | 6 -> 1 | +1.8 / +12.0 -> +8.5 / +8.5 ps |
| ECO slice | 62 -> 62 | 3,653 -> 3,653 | 7,069 -> 7,069 | 122.6 -> 122.6 mW | as base | +21.0 / +10.0 -> +21.0 / +10.0 ps |
| ECO top | 106 -> 83 | 4,203 -> 3,397 | 6,810 -> 6,745 | 641.3 -> 641.5 mW | as base | +6.3 / +12.0 -> +9.1 / +8.7 ps |

Hold cells at SI pins are counted by `make hold-cells` (every cell that
hold repair inserted, followed through its chain of hold cells to the pins
where it ends), against a fifth of Release 1.1's counts (1,405, 1,381 and
1,689). The slice's and the ECO slice's routed DEFs are byte-equal to
Release 1.3's. The top's worst setup path at sign-off is an input port
(`desc_filler[6]`) into its ingress register, +8.5 ps. Flat timing, which
judges paths between registers (+5.7 ps at SS, inside the front), reads
-3.4 ps on the input port path from `dec_credit_count[10]` into the top's
decoder port register; this was not analysed further.
The first global route's overflow follows the exact placement by thousands
of tracks at the front, and the detailed router clears it at every level.

## Release 1.3

Release 1.3 (commit 882bc11, `runs/release-1.3.rst`) gave the boundary
words of a flush bank queue entries of their own, made the row stage choose
each bank's write a cycle ahead, and widened the front at the least height
so that the top kept its outline. To build it again, check out that commit
beside this one and run `make signoff` there with an empty `build/` at the
pinned 4 layout threads.

## Release 1.2

Release 1.2 (commit 97a167a, `runs/release-1.2.rst`) mended the row
stage's wait between code blocks of one Qm and E, timed `scan_en` in shift
at every level, and stitched the scan chains in clock-tree order. To build
it again, check out that commit beside this one and run `make signoff`
there with an empty `build/` at the pinned 4 layout threads.

## Targets and measured results

"Release run" is the `make signoff` of commit 9781389 (2026-12-26, from
09:35) with the top and the ECO top laid out and signed off again on its
build at commit e2ca351 (11:14 to 12:43): its whole sign-off runs of the
base slice, front and top and of the ECO slice and ECO top, and its own
checks of both revisions made at commit e2ca351 (`runs/release-1.4.rst`).
Power and IR drop are estimates, since the SRAM's model gives only the
power that its Liberty states; no level's worst timing path runs through
the SRAM's typical-only timing view.

| Target | Specification | Base | ECO revision | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | slice, front, top PASS | slice, top PASS (front unchanged) | release run |
| Core clock, setup at SS with 5% OCV, routed and extracted | >= 0 ps | slice +22.5, front +10.7, top +8.5 ps | slice +21.0, top +9.1 ps | release run |
| Hold at FF (and SS) | >= 0 ps | slice +10.0, front +9.5, top +8.5 ps | slice +10.0, top +8.7 ps | release run |
| Setup and hold in shift, `scan_en` included | >= 0 ps at SS and FF | `scan_en` setup +2,358 / +2,106 / +1,763 ps (slice, front, top, SS), hold +31.0 / +31.4 / +40.7 ps (FF) | slice +2,357 / +32.0 ps, top +1,763 / +40.9 ps | release run |
| ECO instances added plus moved | <= 400 per ECO | - | slice 287, top 34 | release run |
| Flat timing across the levels, between registers | >= 0 ps at SS and FF, both modes | setup +5.7 ps (SS), hold +10.0 ps (FF) | setup +5.7 ps, hold +10.0 ps | release run, own checks |
| Clock arrival across levels | within 37 ps (5% of the period, the project's own bound) | 12.7 ps SS, 23.9 ps FF | 12.8 ps SS, 23.9 ps FF | release run, own checks |
| Port skew (clock arrival of each port register against their mean) | within 37 ps (sign-off) | slice 16.5 ps, front 34.2 ps, top 32.1 ps (SS) | slice 16.5 ps, top 32.0 ps | release run |
| Scan chains, shift at 5 ns | every chain shifts | all 17 chains (13 at the top, longest 6,383 flops) | all 17 chains | release run, own checks |
| No control output unknown after reset | none | none, RTL and netlists | none, RTL and netlists | release run, own checks |
| Throughput, workload llr_in_per_cycle | >= 15.84 | 15.984 | 15.984 | release run |
| Front intake at Qm 2, E 2,704 and 3,202 (bench `qm_sweep`) | >= 15.84 (99% of 16) | 15.906 and 15.845 | 15.906 and 15.845 | release run |
| Front cost per code block where Qm or E changes (`make front-sweep`) | ceil(E / 16) + 1 cycles (interface) | the row stage waits at none of the 65,536 ordered pairs of settings (1 in Release 1.3, 363 in Release 1.2); `qm_sweep` Qm 6 E 2,688 / 3,060 362 cycles a pair | RTL as base | `make front-sweep` on commit e2ca351, release run |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 29/30, 20/20; front 28/30, 19/20; top 29/30, 18/20 | slice 29/30, 20/20; top 29/30, 18/20 | release run |
| Coverage, lines and branches | >= 90% | slice 99.5% / 99.5%, front 100% / 100%, top 99.7% / 99.7% | slice 99.5% / 99.5%, top 99.7% / 99.7% | release run |
| SLVT share per level | <= 25% | slice 3.4%, front 9.7%, top 1.9% | slice 3.6%, top 1.9% | release run, own checks |
| Starting utilization | 56% slice, 54% front | 56.0%, 54.0% | floorplans kept | release run, own checks |
| Channels between partitions | <= 12 um | 10.37 to 11.34 um | outline and partitions kept | release run, own checks |
| Read-modify-write, read to write-back | <= 7 cycles | 6 cycles; the assertion fires 1,052 times when the write-back is delayed | 6 cycles; fires 1,312 times when delayed | release run, own checks |
| Static IR drop | 3% per rail (0.75% per partition, 2.25% top) | slice 0.28% VDD, 0.25% VSS, front 0.20%, 0.24%, top 0.67% VDD, 0.67% VSS | slice as base, top 0.67% VDD, 0.67% VSS | release run |
| Output slew at the partitions' pins | 320 ps | top electrical check passes (worst 255 ps) | passes (worst 255 ps) | release run |
| Routing layers | partitions M1-M6, top M1-M7 | met | met | release run |
| DRC, LVS | clean | clean at every level | clean | release run |
| Clock insertion in the partitions | about 220 ps at SS (the plan's figure) | slice 266.9 ps mean register arrival (LVT); missed after three attempts, best 256.0 ps | as base | `runs/partitions-clock-insertion.rst` |
| Global-route overflow | zero at every level | slice 1,092, front 6,969 tracks at the first global route (cleared by the detailed router); missed after three attempts | as base | release run, `runs/partitions-overflow.rst` |

`tb/pending`, the list of open items that the sign-off lock holds, has two
rows, the two partition targets above, each missed after three different
attempts. Its overflow row still gives the figures of a trial of the flow
alone (slice 1,092, front 1,453), since the list is locked; the release
run's front reads 6,969. A HARQ store that answers after 500 to 900 cycles
leaves a full-size stream just under 99% over its first 12 code blocks
(`runs/bench-survivors.rst`); no sign-off check judges it. The front's
mutants check caught 28 of 30 (19 of 20 in control); of its survivors, 11
and 105 lie in the descriptor unit and 23 in the write choice, which gave
the same cycle counts as the RTL over the whole boundary sweep and which no
test catches (`runs/release-1.4.rst`). A code block that follows a much
larger one can wait for its buffer (specification, Front condition); the
sweep shows it at 80 boundaries, for up to 8 cycles. The front's and the
top's port skew at SS, 34.2 and 32.1 ps, lie within 5 ps of their bound.
Flat timing reads -3.4 ps at SS on an input port path of the top, which it
does not judge (above). The twelve bench runs
took about 22 s together when run one after another on a loaded machine,
against the sign-off command's guide of 40 s; `make bench` takes about
45 s with its own overhead.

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
| `make front-sweep` | Every ordered pair of code block settings back to back at full rate, in eight parts side by side, with a monitor in the front's row stage; fails when the row stage waits at more boundaries than `FRONT_SWEEP_LIMIT` (0); outside CI, about 3 minutes |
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
