# Mothallah-BBRX

Mothallah-BBRX is the receive baseband of a 60 GHz short-range transceiver.
It takes four independent single-carrier DQPSK streams at 3.456 GBd from the
PHY, decodes each stream's 672-bit LDPC codewords (rates 1/2 and 3/4) with a
layered bit-flipping decoder, realigns the streams by frame and delivers one
merged, CRC-checked payload stream over 64-bit AXI4-Stream, with an APB
register file. It is built in ASAP7 at a 1.152 GHz core clock as a top
(`bbrx_top`) with four copies of one hardened stream partition
(`bbrx_stream`) and six 128 x 64 SRAMs.

![Top after detailed route (run 11, this commit's RTL, built on the partition's first views and not yet signed off): four partitions on the south edge, SRAMs and the top logic in the north band, cells coloured by unit](runs/top_route_11.png)

## Status

The RTL of this commit mends three receiver defects of release 1.1: the
frame-end queue now holds four frames, a CTRL mask change takes effect
within a stated bound, and an rx reset no longer lets old symbols into a
sync (`runs/release_1_2.rst`). The changed design is **not yet signed off**:

- RTL function: the sign-off command's bench, coverage and mutant checks
  pass at both levels on this RTL (`signoff run ... --only
  lock,design,bench,coverage,mutants`), each new bench case fails on release
  1.1 and passes here, `make mutant-proofs` ends in `PROOFS PASS`, and
  `.ci/run` passed on commit 66f9304, whose RTL and testbench are this
  commit's.
- Partition: rebuilt from synthesis on the changed RTL. Its sign-off run
  fails one check, `electrical`: four load pins of one decoder net reach
  0.33 ns of slew at SS against the 0.32 ns limit, while setup, hold,
  routing, LVS and the rest that ran before it was stopped pass. The
  flow's new buffer stage (`flow/scripts/stream_eco_buffer.tcl`) splits
  that net; its first two runs, which routed only the changed nets, stopped
  on the router's DRT-1231. The third routed the whole partition again
  with no violation in 1 h 33 min, but left the new buffer off the site
  grid, which the final stage's placement check caught; the stage now
  legalizes it (checked up to placement), and its full run, the partition's
  sign-off run on it and the top's runs on its views are the next steps
  (`runs/release_1_2.rst`, Section 3). The item stands in
  `signoff/pending`.
- Top: built on the partition's first views (detailed route with no
  violation). The sign-off command's checks other than `bench`,
  `coverage`, `mutants`, `rtl`, `levels`, `goals`, `faults` and `record`
  pass on it (23 of 23): setup +7.2 ps
  (SS), hold +14.8 ps (FF), IR drop 1.46%, 0 judged DRC markers. Its full
  run needs the partition's recorded run, and the top may need a rebuild
  on the partition's final views.
- Own checks: the reset X check and the decode latency pass on this RTL;
  those on the layouts (flat timing, view timing, clock trees, scan flush
  and the rest) have not been run on the new builds.

Release 1.1 (tag `v1.1`) is the last design signed off at both levels. The
table below gives the specification's targets against the figures of its
clean run at commit c602ccf (`runs/clean_run_2.rst`, `runs/signoff.csv`),
not of this commit's RTL. Figures that rest on the SRAM's typical-only
Liberty are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, rate 3/4, four streams | >= 20,700 Mb/s | 20,745 Mb/s | sign-off bench, `test=workload` |
| Decode latency, last coded bit to first information bit | <= 28 cycles | 15 cycles (R = 8) | own check `latency` |
| Realignment skew between streams | 64 symbols | 67 symbols passed | bench `test=skew64` |
| Elastic buffer at +-300 ppm | no overflow or underflow | none | bench runs |
| Partition cells (planned) | about 24,000 | 22,887 synthesized, 25,562 placed and routed | `stream_signoff_07` |
| Top cells of its own (planned) | about 14,000 | 9,392 synthesized, 11,263 placed and routed | `top_signoff_10` |
| Partition setup, SS with OCV, func / shift | >= 0 ps | +1.9 / +196.1 ps (extracted) | `stream_signoff_07` |
| Partition hold, FF | >= 0 ps | +6.4 ps | `stream_signoff_07` |
| Top setup, SS with OCV, func / shift (estimate) | >= 0 ps | +10.0 / +87.6 ps | `top_signoff_10` |
| Top hold, FF (estimate) | >= 0 ps | +4.7 ps | `top_signoff_10` |
| Flat timing across the hierarchy, func SS / FF, shift SS / FF | >= 0 ps | +1.9 / +3.2 / +87.6 / +3.2 ps | own check `flat_timing` |
| Top through the partition's views against flat timing | within 2% of the period per pin group | widest 12.1 ps at SS and 6.2 ps at FF (bound 17.4 ps), every group within | own check `view_timing` |
| Slew, capacitance | Liberty's limits | none over, both levels | `stream_signoff_07`, `top_signoff_10` |
| core_clk skew across the hierarchy / insertion from the top pin | 100 ps / 600 ps | 63.6 ps / 487.6 ps at SS | own check `clock_hierarchy` |
| rx_clk skew / insertion from the partition pin | 80 ps / 350 ps | 2.5 ps / 67.9 ps at SS | own check `clock_hierarchy` |
| Gray pointer bit-to-bit skew / delay | 120 ps / 600 ps | 37.8 ps / 216.1 ps (SS, extracted; each copy in the top 34.2 / 216.4 ps) | own check `gray_skew` |
| SLVT share of cells | <= 35% | 10.5% (partition), 0.4% (top) | own checks `slvt_stream`, `slvt_top` |
| Starting utilization, partition / top logic | 52% / 54% | 51.2% / 53.8% | own checks `floorplan_stream`, `floorplan_top` |
| Static IR drop, partition / top | 1.0% / 1.5% | 0.21% / 1.46% (fed from the assumed bumps) | `stream_signoff_07`, `top_signoff_10` |
| DRC, LVS, routing | clean | clean at both levels (0 judged DRC markers, no open or short) | `stream_signoff_07`, `top_signoff_10` |
| Coverage, lines and branches | >= 90% | 99.2% / 98.9% (partition), 99.3% / 99.0% (top) | `stream_signoff_07`, `top_signoff_10` |
| Mutants caught, all / control | 85% / 70% | 93.3% / 95% (partition, with its extra bench), 93.3% / 95% (top) | `stream_signoff_07`, `top_signoff_10` |

Outlines, equal to the locked `die_area_um2` goals: partition 67.392 x
96.768 um (6,521.4 um2), top 311.040 x 155.520 um (48,373 um2), partitions
at a 77.760 um pitch with 10.368 um channels, top logic region 70.416 x
46.872 um.

## What is closed and what is open

Closed at release 1.1, with the RTL of that release: the specification and interface (`doc/`), the reference model and
its cases, the RTL of both levels at full size, the top-level testbench with
the partition's extra bench (bench, coverage, gate-level simulation and
mutants pass in both sign-off runs), the constraints by mode with one file
for the partition's crossings, the flow of both levels from synthesis
through an ECO stage on the routed database to GDS, scan with its shift
simulation at both levels, the hand-off views of both levels (`make
handoff`: GDS, LEF, Liberty at SS, TT and FF with on-chip variation,
netlists with and without physical cells, SPEF, stand-alone SDC by mode)
with their check, the top timed through the partition's views within 2% of
the period of flat timing on every pin group, the integration notes
(`doc/integration.rst`), the full sign-off runs and release runs of both
levels, every own check, and CI.

Open: the sign-off of both levels on this commit's RTL (Status above).
`signoff/pending` lists the partition's slew miss.

Noticed and not changed: the PHASE handshake with rx_clkN stopped across a
core reset (specification Section 4.8) is stated from a reading of the RTL;
no bench case drives it (`runs/coverage.rst`, Section 7.7).

## Known limitations

- The decoder leaves a single error in block column 15 uncorrected, since
  its rule moves a bit with one check in a layer only back towards its
  channel value; such a codeword fails (specification, Section 3).
- While rx_clkN is stopped, stream N receives nothing. A stop of fewer than
  64 core cycles is not detected, and its frame is built from misplaced
  bits that only the decoder and the CRC can flag; a longer stop aborts the
  frame. The group taken at the last rising edge before a stop reaches
  frame sync only when the clock runs again, so the PHY must give one more
  rising edge after the last group of a burst. An rx reset pulse that
  begins and ends while the clock is stopped is not seen (specification,
  Section 4.8).
- The SRAM is a register-file model with a typical Liberty view only, and
  no layout. Every top-level timing figure through it, and the top's
  Liberty views, are estimates, and the SRAM cells of the top's GDS are
  empty abstracts.
- The top's IR drop assumes a bump grid on M9 (columns every 41.472 um,
  rows every 20.736 um for each net), given in `doc/integration.rst`.
- The partition's views take the clock transitions that the top's tree
  delivers at the partition's clock pins (`flow/stream/view_clocks.tcl`,
  from the tree of top run 9). A top with another tree must deliver them
  within 10 ps; `view_timing` fails when it does not.
- Mutant survivors: stream mutants 19, 31 and 97 and top mutant 27 are
  proved equivalent by `make mutant-proofs`, whose tasks keep the numbers
  of earlier draws (stream 20 and 96); top mutant 13 only while rx_clk
  runs; top mutant 101 is caught by `make counter-carry`, a 65,536-frame
  bench too long for the sign-off bench (`runs/coverage.rst`, Section 7).
  Neither target is part of `make signoff` or CI. `make mutant-proofs`
  passed on commit 66f9304 and `make counter-carry` on commit e6cf912,
  whose RTL is this commit's (`runs/release_1_2.rst`, Section 5).

## Release 1.1

Release 1.1 is tagged `v1.1`. Its builds are those of the clean run of
`runs/clean_run_2.rst`: `make signoff` started at 11:46 UTC on a fresh
clone of commit c602ccf with an empty build folder at eight threads, on a
newly laid machine, and ran to its end without a move of its checkout in
6 h 02 min. The top's stages to global route were started by hand with the
same command beside the partition's sign-off to save time, and `make
signoff` found them up to date (`runs/clean_run_2.rst`, Section 3). The
tagged commit holds the record that the sign-off runs wrote
(`runs/signoff.csv`) and the documents; its build inputs are those of
commit c602ccf.

The table below gives the runs of the release and their verdicts.

| Run | Commit of the checkout | Verdict |
|---|---|---|
| `signoff run signoff/bbrx_stream.toml --record` (`stream_signoff_07`) | c602ccf | SIGNOFF PASS, 27 checks |
| `signoff run signoff/bbrx_stream.toml --release` | c602ccf | SIGNOFF PASS, 28 checks |
| `signoff run signoff/bbrx_top.toml --record` (`top_signoff_10`) | c602ccf | SIGNOFF PASS, 29 checks |
| `signoff run signoff/bbrx_top.toml --release` | c602ccf | SIGNOFF PASS, 30 checks |
| `make handoff`, `make check-views` | c602ccf | PASS, PASS |
| Own checks | c602ccf | all PASS |

`.ci/run` passed on a clean clone of commit c602ccf in 1,598 s (27 min)
beside the clean run at the lowest priority, on the clean run's machine, and on one of
commit 13ccec9 in 1,127 s beside an earlier clean run on the machine
before it.

Release 1.0 (tag `v1.0`, `runs/clean_run.rst`) signed off both levels with
`view_timing` open in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and
OpenSTA, Yosys with `read_slang`, SymbiYosys with Yices 2, Verilator 5,
Icarus Verilog 13, KLayout and Python 3 with NumPy.

## Test command

    .ci/run

It installs what it needs and runs `make ci-checks`: the sign-off command's
lock, design, bench, coverage and mutant checks at both levels, the
partition's flow through global placement with the floorplan check and
`signoff run --early`, the top's early run on its synthesized netlist, the
reference model's checks, a regeneration check of the cases and the decode
latency bench.

`make signoff` rebuilds both levels to GDS from a clean checkout and runs,
at eight threads: the partition's sign-off run (recorded with `--record`)
and its release run, the top's build beside it, the top's sign-off and
release runs, the hand-off views with their check, and the project's own
checks: the scan flush of every chain at both levels, the four-state reset
simulation, the decode latency, Gray pointer skew, SLVT share, the
floorplan checks, clock skew and insertion per level and across the
hierarchy, flat timing, and the top timed through the partition's views
against flat timing. Each step's verdict is a line of
`build/own/summary.txt`. `make signoff-top` runs the top's part alone on a
partition that it has built. From an empty build folder the partition takes
two to three and a half hours and the top one to two, most of it in the
detailed routes, by the machine (`runs/clean_run.rst`,
`runs/clean_run_2.rst`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural model of the SRAM macro |
| `tb/`, `tests/` | top-level testbench; partition, latency, reset, scan and counter benches; `tests/cases/` holds the model's vectors |
| `formal/` | equivalence runs of the mutants that no bench can catch |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/` | synthesis settings and the project's Tcl stages; `flow/*.mk` hold the make targets |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Main make targets

| Target | What it does |
|---|---|
| `make bench` | sign-off command's function checks at both levels |
| `make cases` | regenerate `tests/cases/` from the model |
| `make stream-gds`, `make stream-handoff` | partition to GDS and its views for the top |
| `make top-eco` | the top's Vt-swap ECO on a routed top, outside the build (the top's build ran it up to commit c602ccf, release 1.1) |
| `make top-gds` | top to GDS, with the partition's GDS merged |
| `make stream-signoff` | full sign-off run of the partition |
| `make signoff` | both levels from a clean checkout, sign-off and release runs, views and own checks |
| `make signoff-top` | the top's part of `make signoff` on a built partition |
| `make flat-timing`, `make clock-hierarchy`, `make view-timing` | flat timing, clock trees across the hierarchy, the top through the partition's views against flat timing |
| `make handoff`, `make check-views` | hand-off views of both levels from the final builds, and their check |
| `make latency`, `make xcheck`, `make scan-stream`, `make scan-top` | own checks |
| `make mutant-proofs`, `make counter-carry` | equivalence runs of mutant survivors; the hour-long run of the CRC_ERRORS carry |
