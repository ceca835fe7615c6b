# Mothallah-BBRX

Mothallah-BBRX is the receive baseband of a 60 GHz short-range transceiver.
It takes four independent single-carrier DQPSK streams at 3.456 GBd from the
PHY, decodes each stream's 672-bit LDPC codewords (rates 1/2 and 3/4) with a
layered bit-flipping decoder, realigns the streams by frame and delivers one
merged, CRC-checked payload stream over 64-bit AXI4-Stream, with an APB
register file. It is built in ASAP7 at a 1.152 GHz core clock as a top
(`bbrx_top`) with four copies of one hardened stream partition
(`bbrx_stream`) and six 128 x 64 SRAMs.

![Top after detailed route (run 12, release 1.2): four partitions on the south edge, SRAMs and the top logic in the north band, cells coloured by unit](runs/top_route_12.png)

## Status

Release 1.2 mends three receiver defects of release 1.1: the frame-end
queue now holds four frames, a CTRL mask change takes effect within a
stated bound, and an rx reset no longer lets old symbols into a sync
(`runs/release_1_2.rst`). Both levels were laid out again from synthesis
and pass sign-off on the changed design:

| Run | Commit of the checkout | Verdict |
|---|---|---|
| `signoff run signoff/bbrx_stream.toml --record` (`stream_signoff_08`) | 933ad32 | SIGNOFF PASS, 27 checks |
| `signoff run signoff/bbrx_stream.toml --release` | 933ad32 | SIGNOFF PASS, 28 checks |
| `signoff run signoff/bbrx_top.toml --record` (`top_signoff_12`) | 933ad32 | SIGNOFF PASS, 29 checks |
| `signoff run signoff/bbrx_top.toml --release` | 933ad32 | SIGNOFF PASS, 30 checks |
| `make handoff`, `make check-views` | 933ad32 | PASS, PASS |
| Own checks | 933ad32 | all 13 PASS |

The builds were made in one clone, which followed this branch from commit
bdc9175 to 933ad32 while the partition's ECO stages were added, step by
step with the make targets of `make signoff` at eight threads rather than
by one `make signoff`. Make redoes a stage when its inputs' content
changes, so each stage's inputs equal those of commit 933ad32, whose build
inputs are this commit's; the sign-off runs, the hand-off and the own
checks ran at 933ad32. The partition went from synthesis to views, with
its buffer stage and a second round of Vt swaps after it
(`runs/release_1_2.rst`, Section 3), and the top from its floorplan on the
partition's final views. The table below
gives the specification's targets against those runs. Figures that rest on
the SRAM's typical-only Liberty are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, rate 3/4, four streams | >= 20,700 Mb/s | 20,745 Mb/s | sign-off bench, `test=workload` |
| Decode latency, last coded bit to first information bit | <= 28 cycles | 15 cycles (R = 8) | own check `latency` |
| Realignment skew between streams | 64 symbols | 67 symbols passed | bench `test=skew64` |
| Elastic buffer at +-300 ppm | no overflow or underflow | none | bench runs |
| Partition cells (planned) | about 24,000 | 22,866 synthesized, 25,709 placed and routed | `stream_signoff_08`, own check `slvt_stream` |
| Top cells of its own (planned) | about 14,000 | 9,404 synthesized, 11,169 placed and routed | `top_signoff_12`, own check `slvt_top` |
| Partition setup, SS with OCV, func / shift | >= 0 ps | +2.4 / +191.2 ps (extracted) | `stream_signoff_08` |
| Partition hold, FF | >= 0 ps | +6.3 ps | `stream_signoff_08` |
| Top setup, SS with OCV, func / shift (estimate) | >= 0 ps | +15.5 / +195.2 ps | `top_signoff_12` |
| Top hold, FF (estimate) | >= 0 ps | +10.9 ps | `top_signoff_12` |
| Flat timing across the hierarchy, func SS / FF, shift SS / FF | >= 0 ps | +2.4 / +6.3 / +195.2 / +6.3 ps | own check `flat_timing` |
| Top through the partition's views against flat timing | within 2% of the period per pin group | widest 11.5 ps at SS and 4.9 ps at FF (bound 17.4 ps), every group within | own check `view_timing` |
| Slew, capacitance | Liberty's limits | none over, both levels | `stream_signoff_08`, `top_signoff_12` |
| core_clk skew across the hierarchy / insertion from the top pin | 100 ps / 600 ps | 68.8 ps / 483.4 ps at SS | own check `clock_hierarchy` |
| rx_clk skew / insertion from the partition pin | 80 ps / 350 ps | 2.4 ps / 67.8 ps at SS | own check `clock_hierarchy` |
| Gray pointer bit-to-bit skew / delay | 120 ps / 600 ps | 43.3 ps / 232.1 ps (SS, extracted; each copy in the top 37.1 / 228.2 ps) | own check `gray_skew` |
| SLVT share of cells | <= 35% | 5.2% (partition), 0.5% (top) | own checks `slvt_stream`, `slvt_top` |
| Starting utilization, partition / top logic | 52% / 54% | 50.9% / 53.9% | own checks `floorplan_stream`, `floorplan_top` |
| Static IR drop, partition / top | 1.0% / 1.5% | 0.25% / 1.46% (fed from the assumed bumps) | `stream_signoff_08`, `top_signoff_12` |
| DRC, LVS, routing | clean | clean at both levels (0 judged DRC markers, no open or short) | `stream_signoff_08`, `top_signoff_12` |
| Coverage, lines and branches | >= 90% | 99.2% / 98.9% (partition), 99.3% / 99.1% (top) | `stream_signoff_08`, `top_signoff_12` |
| Mutants caught, all / control | 85% / 70% | 93.3% / 95% (partition, with its extra bench), 93.3% / 95% (top) | `stream_signoff_08`, `top_signoff_12` |

Outlines, equal to the locked `die_area_um2` goals: partition 67.392 x
96.768 um (6,521.4 um2), top 311.040 x 155.520 um (48,373 um2), partitions
at a 77.760 um pitch with 10.368 um channels, top logic region 70.416 x
46.872 um.

## What is closed and what is open

Closed at release 1.2, with this commit's RTL: the specification and interface (`doc/`), the reference model and
its cases, the RTL of both levels at full size, the top-level testbench with
the partition's extra bench (bench, coverage, gate-level simulation and
mutants pass in both sign-off runs), the constraints by mode with one file
for the partition's crossings, the flow of both levels from synthesis
through its ECO stages on the routed database (Vt swaps, the partition's
buffer stage and a second round of swaps) to GDS, scan with its shift
simulation at both levels, the hand-off views of both levels (`make
handoff`: GDS, LEF, Liberty at SS, TT and FF with on-chip variation,
netlists with and without physical cells, SPEF, stand-alone SDC by mode)
with their check, the top timed through the partition's views within 2% of
the period of flat timing on every pin group, the integration notes
(`doc/integration.rst`), the full sign-off runs and release runs of both
levels, every own check, and CI.

Open: nothing in `signoff/pending`. `make signoff` was not run in one
piece on this commit; its steps were run one by one in one clone (Status
above), and the full run from an empty build folder is the way to repeat
the release.

Noticed and not changed: the PHASE handshake with rx_clkN stopped across a
core reset (specification Section 4.8) is stated from a reading of the RTL;
no bench case drives it (`runs/coverage.rst`, Section 7.7). The bound of
1,000 core cycles on a CTRL mask change (specification Section 5.1) is
argued from the decoder's latency, the merge's timeout and the drain of the
deskew buffer; the bench checks one case of it (`mask_change`), not the
bound in general. The grid stage's 20% slew margin on global-route
estimates missed one decoder net, which the buffer stage then mended at the
cost of a second full detailed route.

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
partition that it has built. From an empty build folder the partition took
about four hours in release 1.2, two detailed routes of 1 h 44 min and
1 h 22 min among them (the second is the buffer stage's), and the top
1 h 07 min from its floorplan (`runs/release_1_2.rst`); earlier releases'
times are in `runs/clean_run.rst` and `runs/clean_run_2.rst`.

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
