# Sambava-PEC dose correction engine

`pec_engine` is the proximity-effect dose correction engine of one writing
stripe of a VSB mask writer's data-path ASIC. It takes 64 x 64 tiles of 8-bit
coverage on a valid/ready port, computes one to four terms of the series
expansion of the backscatter convolution (a separable nine-tap Gaussian in
shift-and-add form), and returns the corrected 16-bit dose of each tile's
interior on a second valid/ready port. An APB port sets the backscatter ratio
and the number of terms. The block is one flat ASAP7 hard macro with eight
SRAMs, built with OpenROAD-flow-scripts and the project's own Tcl hooks, for
1.125 GHz (888.88 ps) at SS, 0.63 V, 100 C.

![Routed layout](runs/route_layout.png)

Release 1.0 and release 1.1 are signed off (section Release 1.1), and
release 1.1.1 gives release 1.1 derated timing views (section Release 1.1.1).
Releases 1.0 and 1.1 were handed off with a fault at the coverage port:
while word 511 of a tile is due and not offered, `cov_ready` falls and
rises at alternate clk edges, so a source that offers word 511 only at the
edges with `cov_ready` low never transfers it and the block hangs. With
them, the source must raise `cov_valid` for word 511 without waiting for
`cov_ready` and hold it until the transfer (integration notes, Section
14.1). Release 1.2, release 1.1's function rebuilt from its RTL with spare
cells and with this fault mended, is signed off on flow run 36 (section
Release 1.2).
One `make signoff` in a clean checkout of commit
7cbf8eb (flow run 22, `runs/14_release.rst`) built it to GDS, ran
`signoff run signoff/pec_engine.toml` in both modes and at all three corners,
and ran every project check, the port-register arrivals and the hand-off
views' integration check included. Sign-off gave SIGNOFF PASS with 30 checks
passed, the outline goal and three planted faults among them, and the
project's checks ended 11 passed, 0 failed. The same database gave SIGNOFF
PASS under the release bars (`--release`). Three design faults that no input
of the bench can show stay listed in `signoff/pending` with their reasons
(see Open items). RTL freeze is declared at commit 8dfa7e2 (the `dose_last`
reset); from then on an RTL change needs a reason from a report, a review or
a failing test.

## Release 1.0

Release 1.0 is commit 7cbf8eb, as built and signed off by flow run 22 in
109 minutes on 8 threads. The project keeps no tags, so this commit stands
for the release. The commits after it add the release run's records and
change only `README.md`, `doc/integration.rst` and `runs/`, where
`runs/signoff.csv` holds the figures that sign-off's `record` check compares
with; `make signoff` on them rebuilds the same database. The hand-off views
are built by `make views` from the release database (`build/views`, listed
in the integration notes, Section 2) and passed `make views-check`, eight
copies at a top timed at SS and FF with +16.4 ps of setup and +20.9 ps of
hold at the worst port. What is signed off, and what stays open, is given
below and in the integration notes, Section 11.

## Release 1.1

Release 1.1 adds the read-only register DOSEMAX at 0x18, the largest dose of
the last completed tile, and raises the block ID to 0x5045_4302 (interface
specification, register map). It is made as an ECO on release 1.0's routed
database, with release 1.0 still built exactly as before: the RTL and
testbench changes are the patches `eco/dosemax/rtl.patch` and
`eco/dosemax/tb.patch`, which `make dosemax-sources` applies to a copy in
`build/dosemax/src`, and `flow/`, `constraints/`, `rtl/` and `tb/` stay as
released. `make dosemax-final` synthesizes the patched RTL, brings the
changed registers' cones into release 1.0's final database, stitches the new
flops into the chains, legalizes only the new cells, repairs and routes in
two rounds and writes the GDS; `make signoff-dosemax` then runs
`signoff run signoff/pec_engine_dosemax.toml` and the project's checks on
the ECO database (`scripts/signoff_dosemax.sh`). The plan is in the
specification, Section 11, and its review in the design review, Section 4.

Release 1.1 is signed off on run 30: one `make signoff-dosemax
FLOW_THREADS=8` in a clean checkout of commit 905676b with an empty build
folder built release 1.0, ran the ECO, and ran `signoff run
signoff/pec_engine_dosemax.toml`, which gave SIGNOFF PASS with 30 checks, and
the project's checks on the ECO database, which passed 11 of 11
(`runs/15_dosemax_eco.rst`, Section 17). What was measured:

- Release 1.0 rebuilt from a clean checkout (flow runs 23, 28 and 30) with
  the same SHA-256 for all seven databases as flow run 22.
- The patch adds 1,580 synthesized cells, 310 of them flops. The ECO
  replaces the cones of 17 registers (`apb_prdata[15:0]`, `apb_pslverr`),
  adds 310 flops, removes 55 dead gates, and proved 669 restructured cones
  equal by SAT.
- Runs 27 and 28 failed sign-off (scan enable slew, a router marker, then
  clock-pin slew and the port registers at FF), both traced to how the new
  flops were clocked. From run 29 the new `clk` flops have a clock tree of
  their own, cut after legalization, with one pin on one release net.
- Run 30 repeated run 29 (the ECO of commit 6b53825 on run 28's release 1.0
  build) database for database: every ECO database has the same SHA-256 in
  both. Figures: setup +7.7 ps at SS, hold +7.2 ps at FF, clock-pin slew
  49.3 ps at TT, power 71.17 mW, IR drop 1.705%, cell area 10,295 um2; 2,489
  cells added, 55 removed, 11 resized, 4 release cells moved; port registers
  of `clk` from -28.2 to +29.2 ps of the mean at SS and up to +27.4 ps at FF
  (limit 30 ps). The coverage inputs hold by +9.8 ps at FF, over the ECO's
  9 ps margin. Shift mode: setup +559.4 ps at SS, hold +7.2 ps at FF
  (sign-off, run 30). SLVT share 12.3% (22,987 of 186,599 cells, fill and
  taps counted, `scripts/check_floorplan.tcl` on run 30's final database;
  13.8% of the logic cells), against the limit of 32%.
- Open: the port registers have 0.8 ps of room at SS; the second route stops
  on a pin without access point (DRT-1231) and then routes every net, which
  takes 94 minutes (`runs/15_dosemax_eco.rst`, Section 18). The hand-off
  views of 1.1 were nominal, like release 1.0's; `make
  dosemax-views-released` writes them again, and release 1.1.1 replaces
  them.

## Release 1.1.1

Release 1.1.1 is release 1.1 with new timing views, made by commit 74c3dbb
and recorded in `runs/16_views_derated.rst` (run 31). Only the views and
their check change: `flow/`, `constraints/`, `rtl/`, `tb/` and the ECO's
scripts and patches are as in release 1.1, and `make dosemax-views` checks
first that the eleven ECO databases and the netlist have run 30's SHA-256
(`eco/dosemax/release_1_1.sha256`). It writes a late and an early Liberty
view for SS and for FF, which carry the block's own 5% OCV and the latest
and earliest clock-to-output, and the standalone constraints of each mode
for each corner (integration notes, Section 12.1). The views check now
holds the views to the block's sign-off timing: its block pass gave
sign-off's slack at all 797 (SS) and 794 (FF) port slacks of sta.tsv within
0.001 ps, every interface was within r + c + 2 ps (r: the reference
register against the mean, up to 31.1 ps at SS; c: the clock ports'
drivers), and it failed on release 1.1's views, on a LEF pin off track and
on a missing Liberty port. `make signoff-dosemax` runs the views, the views
check and its three bad inputs after sign-off.

Run 31 ran `make signoff-dosemax FLOW_THREADS=8` on commit 74c3dbb in run
30's checkout with a copy of its build folder, so every stage was kept by
its digests; a clean checkout was not run on this commit (about 6 hours).
Open: `cov_ready` meets its budget at the pin by 2.5 ps at SS with the
derated views, so the ASIC has 566 ps from a top port placed as in the
check; the views read the inputs r more optimistic than sign-off, which
counts the budgets from the reference register's late or early arrival; the
`shift` constraints leave the registers behind clock gates untimed in a
stock session (integration notes, Section 12.2).

## Release 1.2

Release 1.2 is release 1.1's function (DOSEMAX, ID 0x5045_4302) with the
coverage-port fault mended, built by the full flow from the patched RTL,
with 2,384 spare cells for metal-only ECOs, for the slot of releases 1.0 and
1.1. `make base2-sources` applies `eco/cov_ready/rtl.patch` and
`eco/cov_ready/tb.patch` over `make dosemax-sources`'s copy in
`build/base2/src`. The mend makes `cov_ready` stay high while word 511 of a
tile is due and fall at the edge that transfers it, and the bench's run
`last_word` sends that word from a half-rate source in both phases and from
a source that follows `cov_ready` (`runs/18_cov_ready.rst`). `make
signoff-base2` takes these sources through every stage of `flow/flow.mk`
in `build/base2` (`base2/base2.mk`), places the pins as in release 1.0
(`base2/pins.tcl`), adds the spares after global placement
(`base2/spares.tcl`) and holds their gates and ties in place after detailed
placement (`base2/post_place.tcl`), checks them on the final database, runs
`signoff run signoff/pec_engine_base2.toml` and the project's checks, and
writes and checks the views (`scripts/signoff_base2.sh`). `rtl/`, `tb/` and
`eco/dosemax/` are as released. The spare plan is in the specification,
Sections 12.2 and 12.3, and its review in the design review, Section 5.

Run 36 built release 1.2 to GDS from commit 89216b4 (a clean clone with a
copy of run 35's build folder, in which every stage ran again), with commit
dc94359 pulled in before its ECO stage; the two commits differ only in the
ECO stage's hold-delay setting and its script, which no earlier stage
reads, so commit dc94359 rebuilds the same database. Its stages took 131
minutes, 60 of them in the ECO stage, whose route stopped on a pin without
access point (DRT-1231) and routed every net again. `signoff run
signoff/pec_engine_base2.toml` on it, run again on commit f8fea6e once the
pending rows of the pins, the pin order and the early port register, under
which nothing failed, were removed, gave SIGNOFF PASS with 29 checks passed
(`[frozen]` with 0 changes to ports, pins, pin order, outline and SRAM
places, and all six planted faults caught). Release 1.2 is signed off on
it. The project's checks on the same database, run beside the first
sign-off by `scripts/signoff_base2.sh`, passed all 13: term loop, bench
faults, floorplan, scan shift, four-state, port arrival, the views, the
views check and its four bad inputs. The spare check passed (2,384 spares in 66 clusters, reach 27.1
um). The layout and its spare clusters are in `runs/base2_route_layout.png`
and `runs/base2_spares_layout.png`, and the runs before it (34 and 35) are
recorded in `runs/18_cov_ready.rst`. `base2/ports.tcl`, the third
port-register attempt of run 32's database, is no longer needed, since the
ECO stage meets 30 ps with release 1.0's pin places; it stays in the tree,
runs at commit 791c7ac on run 32's routed database, and neither the build
nor CI calls it.

`flow/eco.tcl`, which release 1.0's ECO stage also runs, changed in two
places for release 1.2: the clock-pin clone branch takes its sink from STA,
and a hold-delay step runs only where `PEC_ECO_HOLD_DELAY` is set, which
release 1.0 does not set. No run of releases 1.0 and 1.1 entered the clone
branch, which could only have stopped there, so their databases stay as
they were, but release 1.0's ECO stage now has another input digest and
runs again in a rebuild. Releases 1.0 and 1.1 were not rebuilt against
their SHA-256 lists after this change.

The targets of the specification are compared with run 36's release 1.2
figures in the following table (sign-off of run 36 unless named).

| Target | Limit | Release 1.2, run 36 |
|---|---|---|
| Core clock, setup at SS | slack at least 0 | +6.9 ps (`cov_data[52]` to `u_ingest/port_data[52]`) |
| Setup at TT, FF | slack at least 0 | +97.9, +133.2 ps |
| Hold at SS, TT, FF | slack at least 0 | +9.2, +5.9, +0.9 ps (FF: `cov_data[20]` to `u_ingest/port_data[20]`) |
| Shift mode | slack at least 0 | setup +580.6 ps at SS, hold +0.9 ps at FF |
| Port registers against the mean | 30 ps (specification); 44.4 ps (sign-off) | -28.9 ps at SS, +22.4 at TT, +22.7 at FF (`make base2-port-arrival`) |
| Clock-pin slew at TT | 60 ps | 45.2 ps |
| Data slew | 320 ps | 273.2 ps |
| IR drop | 3% per rail | 1.71% on VDD, 1.70% on VSS, spares' leakage in |
| Power | none | 71.71 mW on the workload at TT |
| DRC, LVS, equivalence, RTL match, gate-level bench | pass | pass (22 of 22 gate-level runs) |
| Drop-in (frozen: ports, pins, pin order, outline, SRAM places) | unchanged from release 1.0 | 0 changes |
| Outline | 246.24 x 164.16 um | 40,423 um2 |
| Four-term tile | 2,800 cycles | 1,895 cycles |
| Term loop | 20 cycles | 16 cycles (`scripts/term_loop.sh` on the patched RTL) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 |
| Line and branch coverage | 90% | 100% and 100% |
| Standard cells | about 50,000 (limit 100,000) | 65,066 at synthesis, 61,237 logic cells routed |
| SLVT share | at most 32% of cells | 13.7% (9,687 of 70,851 placed cells, `make base2-check-floorplan`) |
| Scan | every flop but the synchronizers, at most 400 a chain | 10,399 scan flops (206 spares) in 32 chains of 123 to 340; shift passes on the final netlist |
| Spares | specification, Section 12.2 | 2,384 cells in 66 clusters, every row site within 27.1 um; `make base2-spares` passes |
| Hand-off views at an eight-copy top | signed rule; non-negative top slack | 40 of 40 rows within their allowance (residuals -0.73 to +4.15 ps); top slack +5.23 ps at SS setup (`cov_ready`), +20.61 ps at FF hold |

## Targets

The targets of the specification are compared with the results of the
release run in the following table. The layout and sign-off figures come
from flow run 22 (`make signoff` from a clean checkout of commit 7cbf8eb,
`runs/14_release.rst`), the bench figures from the same run and `make ci`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 888.88 ps, slack at least 0 | +8.3 ps (`dose_ready` to `u_output/dose_data[67]`) | sign-off, flow run 22 |
| Setup at TT, FF | slack at least 0 | +101.1, +144.1 ps | sign-off, flow run 22 |
| Hold at SS, TT, FF | slack at least 0 | +13.6, +9.4, +4.1 ps | sign-off, flow run 22 |
| Shift mode | slack at least 0 | setup +564.3 ps, hold +4.1 ps | sign-off, flow run 22 |
| Port registers against the mean clock arrival | 30 ps at every corner (specification); 44.4 ps (sign-off) | 26.1 ps at SS, 23.8 at TT, 25.0 at FF | `make port-arrival` and sign-off, flow run 22 |
| Clock-pin slew at TT | 60 ps | 49.2 ps | sign-off, flow run 22 |
| Data slew | 320 ps | 270.7 ps | sign-off, flow run 22 |
| IR drop | 3% per rail | 1.70% on VDD and on VSS (macro power estimated) | sign-off, flow run 22 |
| Power | none | 69.9 mW on the workload, 47.3 mW of it the macro estimates | sign-off, flow run 22 |
| Router markers and DRC | none | 0 and 0 | sign-off, flow run 22 |
| LVS, equivalence, RTL match, gate-level bench | pass | pass (20 of 20 gate-level runs) | sign-off, flow run 22 |
| Outline | 246.24 x 164.16 um die, 40,422 to 40,423 um2 | 40,422.76 um2; core 243 x 162 um, 46.9% at synthesis, 50.6% routed | sign-off goal, flow run 22 |
| Four-term tile | 2,800 cycles | 1,895 cycles | bench `+test=workload`, flow run 22 |
| Term loop, SRAM read to dependent write | 20 cycles | 16 cycles | `make term-loop`, flow run 22 |
| Bit-exact against the model | every case | 10 bench runs pass, 27 vector cases | sign-off bench, flow run 22 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off, flow run 22 |
| Planted faults | each caught | 3 of 3 in sign-off; 49 of 49 runs as expected in `make bench-faults` | sign-off and `make bench-faults`, flow run 22 |
| Line and branch coverage | 90% | 100% of lines and branches, two exclusions with reasons | sign-off, flow run 22 |
| Standard cells | about 50,000 (limit 100,000) | 63,650 at synthesis, 59,913 routed without buffers and ties | sign-off, flow run 22 |
| SLVT share | at most 32% of cells | 13.0% (8,748 of 67,048 placed cells) | `make check-floorplan`, flow run 22 |
| Signal layers | M1 to M7, M8 and M9 for power | no net above M7, supplies on M9 | sign-off, flow run 22 |
| Pin edges | coverage and APB west, dose east | all 349 signal pins on their edge | `make check-floorplan`, flow run 22 |
| Scan | every flop but the synchronizers, at most 400 a chain | 9,883 scan flops in 32 chains of 83 to 319; shift passes on the final netlist | `make check-floorplan`, `scripts/signoff_all.sh`, flow run 22 |
| Hand-off views at an eight-copy top | load, route, time | VIEWS_CHECK PASS, fails on a LEF pin off track and on a missing Liberty port | `make views-check`, flow run 22 |

## Open items

- Releases 1.0 and 1.1 hang on a source that offers word 511 only at the
  edges with `cov_ready` low (integration notes, Section 14.1). Release 1.2
  mends it.
- Release 1.2: the held-flop spare trial fails on the bare stage (-17.7 ps
  of setup at SS, -7.7 ps of raw hold at FF on run 36's database), since the
  trial does not add the cluster's BUFx2 and BUFx4; it stands in
  `signoff/pending`. Its hold at FF is +0.9 ps (`cov_data[20]`), less than
  the ECO's 9 ps margin. Release 1.0's ECO script changed for release 1.2,
  and releases 1.0 and 1.1 were not rebuilt against their SHA-256 lists
  after it (section Release 1.2). The bench's `last_word` run sends one
  tile from each paced source, and does not check a paced source's first
  word of the next tile or `cov_ready` earlier in a tile than word 510.

- Three faults of the design change no output that the bench can reach, and
  stay in `signoff/pending` with their reasons: a status hold removed
  altogether after a core reset (the bench catches a hold cut to 20 cycles,
  and `make bench-faults` catches the removal with an internal check), the
  skid buffer's empty term, and the ingest clock gate's reset term. The two
  surviving mutants are the last two (`runs/11_bench_faults.rst`).
- Release 1.0: hold at the coverage inputs is +4.1 ps at FF in the block's
  sign-off, less than the ECO's margin of 9 ps (+9.8 ps in release 1.1). The ECO's repair stopped short of that
  margin on another endpoint (RSZ-0064), and the flow counts the input
  delays from a register nearer the mean of both corners than sign-off's FF
  reference, which reads the input paths about 5 ps shorter. That cause is
  reasoned from the reports and was not tried in a run of its own
  (`runs/13_port_registers.rst`).
- Timing and power through the SRAMs rest on their typical-only views and are
  estimates. The timing views of releases 1.0 and 1.1 carry no OCV derates
  (integration notes, Section 7); those of release 1.1.1 do.

## Test command

    make ci

It runs the model self-test, the testbench, mutants and coverage through
`signoff run signoff/pec_engine.toml --only lock,design,bench,mutants,coverage`,
the planted-fault runs of the bench (`make bench-faults`, about 2.5 minutes),
the term-loop latency check, the flow through placement, the flow checks
(unmatched constraint names, unconstrained endpoints, macro legality, supply
connections), `signoff run --early` on the placed database and the floorplan
check. It also applies the release 1.1 patches and runs
`signoff run signoff/pec_engine_dosemax.toml --only lock,design,bench` on
them, applies release 1.2's patches over those and runs
`signoff run signoff/pec_engine_base2.toml --only lock,design,bench`, and
takes release 1.2 through placement, its floorplan check and
`signoff run signoff/pec_engine_base2.toml --early`. The flows of releases
1.0 and 1.2 run side by side on 6 threads each and the bench steps beside
them on 3, and each floorplan check beside its early sign-off. It ends with
a line 'N passed, N failed in N s'. `.ci/run` installs what is missing and
calls `make ci` with an empty HOME. Through `.ci/run` in a clean clone of
commit a95b3a6 it passed 14 of 14 steps in 1,020 s (17.0 minutes) on an
otherwise idle machine; release 1.2's placement took 796 s of it. In a
clean clone of commit 4684204 it passed 14 of 14 in 1,238 s, run at the
lowest priority while flow run 35 used 8 of the 15 cores. Before release 1.2 was added it took 1,114 s
through `.ci/run` (commit ed278e0).

`make signoff` builds the design to GDS, ECO included, and then runs
`scripts/signoff_all.sh`: `signoff run signoff/pec_engine.toml` in every mode
and corner, with the project's planted faults, followed by the project's
own checks (term loop, planted bench faults, floorplan check, scan shift on
the final netlist, four-state run, port-register arrivals at SS, TT and FF,
the hand-off views and their integration check with its two bad inputs). It
took 109 minutes on 8 threads from a clean checkout (flow run 22),
with about 26 GB at its peak in detailed routing.

`make views` writes the hand-off views of the final database to
`build/views` (integration notes, Section 2), and `make views-check` places
eight copies at a small top from those views alone, builds its grid, routes
it globally and times it at SS and FF (`runs/12_views_check.rst`).

## Tools

The project needs these installed tools, none of which it copies: `signoff`
(the sign-off command, version 1.6), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, asap7 platform), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `tb/` | testbench, the project's SRAM simulation models and the planted-fault runs |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors of the bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, stage hooks and make targets |
| `eco/` | release 1.1: the DOSEMAX patches, the ECO scripts and their make targets; release 1.2: the coverage-port patches |
| `base2/` | release 1.2: its configuration, spare cells, drop-in start, views and make targets |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
