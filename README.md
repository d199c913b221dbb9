# Juazeiro-RDM

Juazeiro-RDM is the 5G NR LDPC rate de-matcher of a handset modem, with bit
deinterleaver and HARQ soft combining. It cuts the demapper's LLR stream into
code blocks, undoes the bit interleave of each one, combines it with the soft
bits of its HARQ process and hands the combined circular buffer to the LDPC
decoder and back to the HARQ store. It is built on the ASAP7 PDK at 1.35 GHz
in three levels: the top `rdm_top`, the front partition `rdm_front` and four
copies of the combining slice `rdm_slice`, with 80 fakeram_256x64 SRAMs.

<img src="runs/rdm_top-placement.png" width="640" alt="Placed top level: u_front and u_slice0 to u_slice3 above the spine strip">

The design is **not signed off**. The flow reaches placement at every level in
the integrated build; the open items are listed in `signoff/pending`.

## Targets and measured results

Figures come from the runs named beside them, on the commit named. "Est." marks
a figure that rests on the SRAM's typical-only timing view.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup slack at SS with 5% OCV, placed | >= 0 ps (milestone: >= -37 ps) | slice +40.8, front +39.6, top +5.2 ps (est.) | runs/placement-first.rst, runs/placement-top-scan-chain.rst, 11f383d |
| Core clock, routed and extracted | >= 0 ps at SS, hold at FF | not measured yet (no sign-off timing run) | pending |
| Register clock 675 MHz, scan shift 200 MHz | met | not measured yet | pending |
| Throughput, workload llr_in_per_cycle | >= 15.84 | 15.984 | sign-off bench check, 2254247 |
| Bench runs | all pass | 12 of 12 pass | sign-off bench check, 2254247 |
| Mutants caught | 26 of 30, and 14 of 20 in control | front and slice pass; top open (its baseline fails in the mutant check's reading of the RTL, see signoff/pending) | sign-off mutants check in CI, 909af18 |
| Scan chains, shift at 5 ns | every chain shifts | slice 6,179 and 6,180, front 6,141 and 6,141, top 12,764 and 60 flops, all pass | runs/checks.rst, 4b23ec1 |
| No control output unknown after reset | none | none in the RTL; the synthesized netlists show hwb_first and hwb_last unknown for 4 cycles (open) | runs/checks.rst, 2254247 |
| Cells per level (synthesis) | slice about 65,000, front 37,000, top 25,000 own | 29,124, 29,467, 25,731 | runs/synth-trial.rst, 11f383d |
| SLVT share per level | <= 25% | slice 3.9%, front 5.4%, top 1.5% (placed) | runs/placement-first.rst, 11f383d |
| Starting utilization | 56% slice, 54% front | 55.9%, 54.0% | runs/placement-first.rst, 11f383d |
| Channels between partitions | <= 12 um | 10 to 11.2 um | runs/placement-first.rst, 11f383d |
| Read-modify-write, read to write-back | <= 7 cycles | 6 cycles by design; the RTL assertion holds in every bench run and fires when the write-back is delayed | runs/checks.rst, 4b23ec1 |
| Static IR drop | 3% per rail (1% per partition, 2% top) | not measured yet | pending |
| Routing layers | partitions M1-M6, top M1-M7 | set in flow/*/config.mk, checked by the floorplan check | make check-floorplan |

The outline follows the measured partition areas: the slices came to less than
half their estimate, so the partitions are narrower than planned and the die is
671.6 x 278.6 um (2.4:1) in the placement run. It is fixed at RTL freeze.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing (what `.ci/run` calls): the sign-off command's lock, design, bench and mutants checks at each level, synthesis, floorplan and placement of every level, the floorplan check, `signoff run --early` on each placed level, equivalence of each netlist to its RTL, and the own checks (scan shift, four-state reset, targets) |
| `make bench` | Every testbench run in the simulator |
| `make model` | The Murphi protocol models (needs the Debian package rumur; not part of CI) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | One stage of one level, under `build/LEVEL/` |
| `make check-floorplan` | The floorplan and scan check on every level, and its refusal of a bad layout |
| `make -k checks` | The project's own checks: scan shift, four-state reset run, targets, each with its bad input |
| `make eqcheck-LEVEL` | Equivalence of a level's netlist to its RTL |

The project needs the installed sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator and the team's own synthesis, place and
route, simulation and equivalence tools. `tools/README.rst` lists those tools,
their versions and which one runs each step. `build/` holds every result and
is never committed.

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
| `scripts/` | The floorplan check and the CI steps |
| `tests/cases/` | Inputs written for the project's own checks |
| `runs/` | Run table, run records and layout pictures |
| `tools/` | Everything that names the team's tools |
