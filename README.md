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

The design is signed off. One `make signoff` in a clean checkout (flow run
20, commit 51e092a, `runs/10_clean_signoff.rst`) built it to GDS and ran
`signoff run signoff/pec_engine.toml` in both modes and at all three
corners, and the project's own checks: every check of the layout passed,
and the run failed only on two rows of `signoff/pending` whose misses it had
closed and on the check `record`, which held its better figures against
those of run 17. With the two rows taken out, `signoff run
signoff/pec_engine.toml -j 8 --record` on the same database ended in
SIGNOFF PASS, 28 checks passed, and wrote `runs/signoff.csv`. The
specification's own 30 ps for the port registers, tighter than sign-off's
limit, is still missed at SS (see Status).
RTL freeze is declared at commit 8dfa7e2 (the `dose_last` reset); from then
on an RTL change needs a reason from a report, a review or a failing test.

## Targets

The targets of the specification are compared with the latest results in the
following table. The layout figures come from flow run 20 and its sign-off
run, the bench figures from the same sign-off run and `make ci`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 888.88 ps, slack at least 0 | +9.2 ps (`dose_ready` to `u_output/dose_data[67]`) | sign-off, flow run 20 |
| Hold at SS, TT, FF | slack at least 0 | +6.1, +5.7, +4.2 ps | sign-off, flow run 20 |
| Setup at TT, FF | slack at least 0 | +104.2, +147.1 ps | sign-off, flow run 20 |
| Shift mode | slack at least 0 | setup +564.3 ps, hold +4.2 ps | sign-off, flow run 20 |
| Port registers against the mean clock arrival | 44.4 ps at every corner (sign-off); 30 ps (specification) | 35.6 ps at SS, 30.0 at TT, 27.6 at FF: sign-off's limit met, the specification's 30 ps missed at SS | sign-off, flow run 20 |
| Clock-pin slew at TT | 60 ps | 49.2 ps | sign-off, flow run 20 |
| Data slew | 320 ps | 270.7 ps | sign-off, flow run 20 |
| IR drop | 3% per rail | 1.70% on VDD and on VSS | sign-off, flow run 20 |
| Power | none | 69.9 mW on the workload, 47.3 mW of it the macro estimates | sign-off, flow run 20 |
| Router markers and DRC | none | 0 and 0 | sign-off, flow run 20 |
| LVS, equivalence, RTL match, gate-level bench | pass | pass (20 of 20 gate-level runs) | sign-off, flow run 20 |
| Four-term tile | 2,800 cycles | 1,895 cycles | bench `+test=workload` |
| Term loop, SRAM read to dependent write | 20 cycles | 16 cycles | `make term-loop`, flow run 20 |
| Bit-exact against the model | every case | 10 bench runs pass, 27 vector cases | `make bench` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off, flow run 20 |
| Planted bench faults | every one caught, every run passing on the unmodified RTL | 6 caught, 3 that no input reaches passing every run, 49 of 49 runs as expected | `make bench-faults` |
| Line and branch coverage | 90% | 100% of 654 lines and 285 branches, two exclusions with reasons | sign-off, flow run 20 |
| Standard cells | about 50,000 (limit 100,000) | 63,650 at synthesis, 59,913 routed without buffers and ties | sign-off, flow run 20 |
| SLVT share | at most 32% of cells | 13.1% | `make check-floorplan` |
| Outline | 3:2 rectangle, 47% starting utilization | 243 x 162 um core (die 246.24 x 164.16 um), 46.9% at synthesis, 50.6% routed | `make check-floorplan`, flow run 20 |
| Signal layers | M1 to M7, M8 and M9 for power | no net above M7, supplies on M9 | sign-off, flow run 20 |
| Pin edges | coverage and APB west, dose east | all 349 signal pins on their edge | `make check-floorplan` |
| Scan | every flop but the synchronizers, at most 400 a chain | 9,883 scan flops in 32 chains of 83 to 319; shift passes on the final netlist | `make check-floorplan`, `scripts/signoff_all.sh` |

## Status

Closed: the reference model and its vectors, the full RTL at eight lanes
(the specification, Section 7.1, says why eight), the testbench with ten
runs, mutants and full coverage, the term loop, the outline at 47%, the
power grid, scan stitching and the scan shift and four-state simulations,
the clock tree with the SRAMs and port registers on the register tree, the
ECO stage on the routed database, and every check of sign-off.

Open: the specification's 30 ps for the port registers is missed at SS
(35.6 ps; sign-off's 44.4 ps is met); hold margins are 4.2 to 6.1 ps, less
than a flat top may need. The 30 ps miss and three weaknesses of the bench
stand in `signoff/pending`: a status hold removed altogether, which only an
internal check of `make bench-faults` shows, and two terms that no input
reaches. The run records in `runs/` give the causes and the
changes of each run.

## Test command

    make ci

It runs the model self-test, the testbench and mutants through
`signoff run signoff/pec_engine.toml --only lock,design,bench,mutants,coverage`, the
planted-fault runs of the bench (`make bench-faults`, about 2.5 minutes on 4
threads), the term-loop latency check, the flow through placement, the flow checks
(unmatched constraint names, unconstrained endpoints, macro legality,
supply connections), `signoff run --early` on the placed database and the
floorplan check. It ends with a line 'N passed, N failed'.

`make signoff` builds the design to GDS and then runs
`signoff run signoff/pec_engine.toml` in every mode and corner, followed by
the project's own checks (`scripts/signoff_all.sh`: term loop, floorplan
check, scan shift on the final netlist, four-state run). It took 102 minutes
on 8 threads from a clean checkout (flow run 20), with about 26 GB at its
peak in detailed routing. `.ci/run` installs what is missing and calls
`make ci` with an empty HOME; it takes about 20 minutes on 8 threads.

`make views` writes the hand-off views of the final database to
`build/views` (`doc/integration.rst`, Views): GDS, netlist, SPEF, the SDC of
both modes, a Liberty view for each of the SS and FF corners, each written
in a session of its own, and the LEF abstract. On flow run 20's database it
took about 70 seconds. The views rest on the SRAMs' typical-only
abstract models, so their timing through the macros is an estimate.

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
