# Mothallah-BBRX

Mothallah-BBRX is the receive baseband of a 60 GHz short-range transceiver.
It takes four independent single-carrier DQPSK streams at 3.456 GBd from the
PHY, decodes each stream's 672-bit LDPC codewords (rates 1/2 and 3/4) with a
layered bit-flipping decoder, realigns the streams by frame and delivers one
merged, CRC-checked payload stream over 64-bit AXI4-Stream, with an APB
register file. It is built in ASAP7 at a 1.152 GHz core clock as a top
(`bbrx_top`) with four copies of one hardened stream partition
(`bbrx_stream`) and six 128 x 64 SRAMs.

![Top after detailed route (run 6): four partitions on the south edge, SRAMs and the top logic in the north band, cells coloured by unit](runs/top_route_06.png)

Both levels pass the sign-off command: `signoff run signoff/bbrx_stream.toml`
and `signoff run signoff/bbrx_top.toml` each end in **SIGNOFF PASS**
(runs `stream_signoff_05` and `top_signoff_06e`, figures recorded in
`runs/signoff.csv`). One of the project's own checks, flat timing across the
hierarchy, still fails in mission mode on four scan-input paths (below). The
table gives the specification's targets against the latest measured
figures; each figure names the run that made it (`runs/runs.csv` and the
records beside it). The RTL of every figure is that of commit d619db0 (RTL
freeze, below); the layouts of both levels are the builds of the flow at
commit 009a435 (the partition's flow files have not changed since commit
f3d484a).
Figures that rest on the SRAM's typical-only Liberty are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, rate 3/4, four streams | >= 20,700 Mb/s | 20,745 Mb/s | sign-off bench, `test=workload` |
| Decode latency, last coded bit to first information bit | <= 28 cycles | 15 cycles (R = 8) | `make latency` |
| Realignment skew between streams | 64 symbols | 67 symbols passed | bench `test=skew64` |
| Elastic buffer at +-300 ppm | no overflow or underflow | none | bench runs |
| Partition cells (planned) | about 24,000 | 22,968 synthesized, 25,454 placed and routed | `stream_signoff_05` |
| Top cells of its own (planned) | about 14,000 | 9,392 synthesized, 10,715 placed and routed | `top_signoff_06e` |
| Partition setup, SS with OCV, func / shift | >= 0 ps | +1.1 / +208.2 ps (extracted) | `stream_signoff_05` |
| Partition hold, FF | >= 0 ps | +7.9 ps | `stream_signoff_05` |
| Top setup, SS with OCV, func / shift (estimate) | >= 0 ps | +12.0 / +171.4 ps | `top_signoff_06e` |
| Top hold, FF (estimate) | >= 0 ps | +12.2 ps | `top_signoff_06e` |
| Flat timing across the hierarchy, func SS / FF, shift SS / FF | >= 0 ps | **-50.9 ps** (4 scan_in paths) / +7.9 / +171.4 / +7.9 ps | `own_flat_06` |
| Slew, capacitance | Liberty's limits | none over, both levels | `stream_signoff_05`, `top_signoff_06e` |
| core_clk skew across the hierarchy / insertion from the top pin | 100 ps / 600 ps | 77.6 ps / 476.6 ps at SS | `make clock-hierarchy` on run 6 |
| rx_clk skew / insertion from the partition pin | 80 ps / 350 ps | 3.1 ps / 69.1 ps at SS | `make clock-hierarchy` on run 6 |
| Gray pointer bit-to-bit skew / delay | 120 ps / 600 ps | 35.8 ps / 211.8 ps (SS, extracted; the four copies in the top 31.1 / 210.5 ps) | `make gray-skew-final` |
| SLVT share of cells | <= 35% | 10.6% (partition), 0.14% (top) | `make stream-slvt`, `make top-slvt` |
| Starting utilization, partition / top logic | 52% / 54% | 51.2% / 53.8% | `make stream-check`, `make top-check` |
| Static IR drop, partition / top | 1.0% / 1.5% | 0.23% / 1.46% (fed from the assumed bumps) | `stream_signoff_05`, `top_signoff_06e` |
| DRC, LVS, routing | clean | clean at both levels (0 judged DRC markers, no open or short) | `stream_signoff_05`, `top_signoff_06e` |
| Coverage, lines and branches | >= 90% | 99.2% / 98.9% (partition), 99.3% / 99.0% (top) | `runs/coverage.rst` |
| Mutants caught, all / control | 85% / 70% | 93.3% / 95% (partition; 90% / 90% by the top's bench alone), 93.3% / 95% (top) | `runs/coverage.rst`, Section 7.8 |

Outlines: partition 67.392 x 96.768 um (6,521.4 um2); top die 311.040 x
155.520 um (48,373 um2), partitions at a 77.760 um pitch with 10.368 um
channels, top logic region 70.416 x 46.872 um.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model and
its cases, the RTL of both levels at full size, the top-level testbench
(bench, coverage, gate-level simulation and mutants passed on it before the
clock-stop case below was added), the constraints
by mode, the flow of both levels from synthesis through an ECO stage on the
routed database to GDS, the hand-off views of both levels (GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF and stand-alone SDC by mode) with
their check (`runs/check_views.rst`), scan with its shift simulation at both levels,
the full sign-off runs of both levels (SIGNOFF PASS), every own check but
flat timing, and CI.

Open, each a row of `signoff/pending`:

- Flat timing across the hierarchy fails at SS in mission mode on four
  paths from `scan_in` ports into the partitions' scan inputs (worst
  -50.9 ps). The port buffers stand at the east edge, each such net crosses
  up to 250 um of the top on one repeater, and the partition's first hold
  buffer then reads that wire's slew, which the partition's timing view
  does not carry; sign-off, which times through the view, passes them.
  Next: repeaters sized for these nets, or scan inputs left untimed in
  mission mode, where `scan_en` is held at 0.

Margins to watch: the top's IR drop is 1.46% against 1.5%, and the
partition's setup slack +1.1 ps; a change to the grid or to the decoder
needs its run again.

RTL freeze is declared at commit d619db0, whose RTL (`rtl/`, `macros/`)
every figure above uses. From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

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

`make signoff` rebuilds both levels to GDS from a clean checkout, runs the
sign-off command on each and then the project's own checks: the scan flush
of every chain at both levels, the four-state reset simulation, the decode
latency, Gray pointer skew, SLVT share, the floorplan checks, clock skew and
insertion per level and across the hierarchy, and flat timing. Each step's
verdict is a line of `build/own/summary.txt`. It takes several hours from
an empty build folder, most of it in the two detailed routes. It ran as a
whole on the builds of commit 009a435: both sign-off runs passed and every
own check but flat timing (`runs/own_checks.rst`, Section 2).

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
| `make top-eco` | the top's Vt-swap ECO on its routed database |
| `make top-gds` | top to GDS, with the partition's GDS merged |
| `make stream-signoff` | full sign-off run of the partition |
| `make signoff` | both levels from a clean checkout, sign-off runs and own checks |
| `make flat-timing`, `make clock-hierarchy` | flat timing and clock trees across the hierarchy |
| `make handoff`, `make check-views` | hand-off views of both levels from the final builds, and their check |
| `make latency`, `make xcheck`, `make scan-stream`, `make scan-top` | own checks |
| `make mutant-proofs`, `make counter-carry` | equivalence runs of mutant survivors; the hour-long run of the CRC_ERRORS carry |
