# Stonecrop-DCMP

Stonecrop-DCMP is the texture-page decompressor of the cockpit SoC's GPU. It
decodes 64 KB pages, compressed with the project's LZ-plus-Huffman format,
from a 256-bit AXI4 read port into two 256-bit fill ports of the adjacent
texture cache slices. Six identical lanes (`dcmp_lane`, hardened) each decode
one page at a time; the top (`dcmp_top`) dispatches pages, reads memory for
all lanes and concentrates their output. The kit is ASAP7 with the automotive
long-life grade, at 900 MHz.

![Top level placement of release 1.7, six lanes in two rows of three, boundary strips at the ends of the west column](doc/images/dcmp_top.png)

**The design is not signed off.** Release 1.7 is commit 3d166f1, and its
layouts and hand-off views come from the release run (run 017): `make
signoff` on a clean checkout of commit 6213f0a with an empty build folder.
Commit 9605820 adds a bench page whose chunks end as a burst of their own
segment is granted, and changes nothing that a layout reads; both levels'
whole sign-off ran again with it on release 1.7's layouts (run 018). The
lane's whole sign-off is SIGNOFF OPEN on the throughput goal alone, with 27
checks passed. The top's is SIGNOFF OPEN on the throughput goal and on
levels (the lane's verdict is open), with 27 checks passed. Of the
project's ten checks nine passed in run 017: clock slew, clock layers, skew
through the hierarchy, flat timing, SLVT share, IR sum, floorplan, scan
shift and four-state. The check of the timing models against flat timing
fails at both levels, as its row in `signoff/pending` gives (setup at FF 3.0
ps in the lane and 7.9 ps at the top against 1 ps, the descriptor inputs'
hold 2.0 ps at SS, the reset pins' bound 351.9 ps), so `make signoff` fails.
The hand-off views build and their check passes (VIEWS PASS, run 017).
`signoff run --release` ended SIGNOFF FAIL on the lane (commit 873c982, run
017) on the throughput goal alone, and on the top (commit e1ed12a, run 018)
on the throughput goal and on levels, each with 28 checks passed.

## Targets and measured results

Figures come from run 018, each level's whole sign-off on release 1.7's
layouts at commit 9605820, whose figures equal those of the release run
(run 017) but for coverage, and from the project's checks of run 017 where
named.

| Target | Limit | Lane | Top |
|---|---|---|---|
| clk_core setup at SS with aging | WNS >= 0 at 1.111 ns | +65.5 ps | +12.9 ps; +23.1 ps flat through both levels |
| Hold at SS and FF | >= 0 | +8.9 ps at FF, +24.8 ps at SS | +14.5 ps at FF, +37.6 ps at SS; +8.9 ps at FF flat |
| Throughput on the reference set | 4.0 bytes a cycle a lane | 1.642 (bench), 1.941 over the sum of page times, 1.982 (model): open | the same bench: open |
| Skew through the hierarchy | 100 ps | 14.0 ps inside the lane | 39.9 ps at SS, 31.1 ps at FF, flat over 69,917 flip-flops (project check) |
| Clock slew, every clock-tree pin | 50 ps | 39.9 ps at SS (project check) | 40.8 ps at SS, 34.7 ps at FF (project check) |
| Data slew | 80 ps | 74.8 ps at SS | 62.7 ps at SS |
| Non-leaf clock wire on allowed layers | 100% | 100% on M5-M6 (project check) | 100% on M6-M7 (project check) |
| Static IR drop | 1% lane, 2% top, 3% total | 0.41% | 1.97%; 2.38% with the lane's added (project check) |
| SLVT share | 25% of cells | 3.27% over both levels (project check) | (same figure) |
| Lane outline | near 1.4:1 at 56%, at most 23,880 um2 | 1.40:1, 57.0% at the floorplan, 23,879.9 um2 | -- |
| Top outline | near 2:1, channels <= 8 um, at most 228,550 um2 | -- | 2.000:1, 7.776 um channels, 228,542 um2 |
| Size | about 232,000 cells | 40,825 | 46,439; 291,389 in all at six lanes |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.3%, 98.6%; 30 of 30, 20 of 20 | 99.5%, 98.9%; 27 of 30, 18 of 20 |
| DRC, LVS | no marker beyond a stock block's | pass, pass | pass, pass |
| Scan shift, four-state reset | every chain, no unknown control output | 4 chains, pass; four-state pass | 8 chains, pass; four-state pass |

## What is closed and what is open

Closed:

- Specification, format, interface and review tables, with the four later
  review cases (R-1 to R-4) fixed in the design and covered by bench runs,
  and the review of the line credit change (TR-1 to TR-5) with its fixes
  and runs (design review, section 3).
- Reference model and page set before the RTL; full RTL of every unit at six
  lanes (`LANES = 6`, set from the first synthesis, run 001). RTL freeze at
  commit abd797f; after it, the drain race fix (commit a418a16, run 009),
  the line credit change with its token queue (run 011) and the removal of
  the credit, drain, token and literal bubbles (commit c816ac5, run 013),
  and the mends of release 1.7 (commit 34703b0, run 017): a chunk's
  segment reads stop at its end, the drain before an abort waits for the
  copy pipeline, and an APB access is taken once under `presetn`. Each
  change was made for a reason that a run recorded.
- Testbench written from the specification: fourteen runs, as twelve
  entries of the sign-off lists, pass on the RTL and on both levels'
  netlists; coverage and mutants run in CI. The stream_tail, error_tail and
  apb_reset_write runs fail on release 1.6 and pass on release 1.7, and the
  drain run holds the drain to both outcomes of its rule (run 017). Checks bound in the project's RTL runs catch mutant 31 and
  hold the line credits to the specification (TR-2, TR-5); sign-off's own
  draw runs without them and still counts mutant 31 as a survivor. The
  lanes run's line copy check catches the lane's mutant 98, so the lane's
  draw leaves no survivor (runs 012 and 013). The stream_tail run's sweep
  page ends chunks of lane 0 in the cycle in which a burst of the chunk's
  own segment is granted, which covers the fetch unit's branch that leaves
  that burst out of the bursts never requested (lines 600 and 601 of
  `dcmp_fetch.sv`). The branch for a segment not yet started (lines 598
  and 599) cannot be reached, since a requester starts its segment in the
  cycle after the segment is queued, before its chunk can start. The page
  passes on the RTL and on both levels' netlists (run 018).
- Both levels synthesized, proved equal to their RTL (except five of the
  lane's 9,358 registers, which sign-off compared over random cycles, run
  014), floorplanned by script inside their outline goals, scan-stitched,
  routed to GDS with their views; the top reads the lane's abstract and one
  timing view per corner. The routed layouts are extracted as sign-off
  extracts them; scripted ECO stages repair the top's clock nets over 44 ps
  at SS, then slew, load, hold and unbuffered inputs, on those parasitics
  (runs 008 to 017).
- Data slew at the top: the floorplan of run 010 leaves no net across a
  row of lanes, and the last repair on the extracted routed layout repairs
  every data pin over 60 ps, a quarter of the limit in hand, as the repair
  before routing does (specification, section 6.4). The worst data pin
  reads 62.7 ps at SS in sign-off, on a net that the repair routed again
  (run 017).
- The top's clock tree above the leaves is drawn by script from the
  floorplan: a trunk along the spine, binary branches to one tap under
  each column of lanes and one in the west column, and a measured balance
  of the taps, with the tree builder below the taps only (specification,
  section 6.4). Clock slew reads 40.8 ps at SS and skew through the
  hierarchy 39.9 ps (run 017).
- The lanes' lost cycles against the cycle model split by cause, and the
  bubbles that cost no flip-flop removed and reviewed (SD-1 to SD-4,
  design review, section 4): the cycles run's pages outside 5% fell from 6
  to 2 (run 013).
- The top's pin map, frozen at the places of release 1.3 and generated
  from its routed top, and the top's LEF abstract and timing models at SS,
  TT and FF in the hand-off views, whose check holds the abstract's pins to
  the map (run 014).
- Hand-off views, release notes (`doc/release_notes.rst`) and integration
  notes for release 1.7, from the release run (run 017). The integration
  notes, section 9, give the reset arcs of the top's models that only the
  scan bypass of the reset synchronizers opens, which chip timing of both
  modes sets false.
- The lane's timing models written on the extract stage's parasitics, as
  sign-off extracts, and the top rebuilt on them; a project check of each
  level's models against its own timing read flat, whose first form both
  levels passed in the release run (run 015).

Open (each in `signoff/pending` unless said otherwise):

- Throughput: 1.642 bytes a cycle a lane on the bench against 4.0, 1.941
  over the sum of page times against the model's 1.982. One literal a cycle
  bounds the reference set near 2.36 (run 002). Three attempts, each
  measured: the plan (1.625), the parse that weighs decode cycles (the
  model's 1.98 over page times, 1.68 without it), and six line credits with
  a token queue of eight in RTL (run 011), whose bubbles run 013 removed.
- Listed bench miss, outside the sign-off lists (`make sim-misses`): the
  `cycles` run, in which 2 of 16 pages (rgba8-normal-bricks and
  rgba8-normal-weave) take 11.6% and 8.5% more cycles than the cycle model
  in the workload run of run 017 (11.7% and 8.6% in run 013), against 5%. Their slower side changes from chunk to chunk, which the
  model's page-wide maximum leaves out, and the 15 tokens that a lane holds
  cannot carry the token side through; token queues of 16 and 32 entries
  left both outside (run 013, section 3).
- Thin margins, passing but not in `signoff/pending`: the top's IR drop is
  1.97% against its 2% share. Flat hold at FF reads +8.9 ps inside a lane.
  The top's setup margin is +12.9 ps on the path from `m_axi_arready` to
  the AXI read manager's count register, down from +16.8 ps in release
  1.6, and its hold at FF +14.5 ps. The lane's worst data pin reads 74.8 ps
  at SS against 80 ps, since the lane's last repair aims at the limit
  alone (run 017).
- Timing models against flat timing, in the stricter form of commit
  ebdc236 (`signoff/pending`, key `model_timing`): setup at FF reads up to
  3.0 ps better through the lane's models and 7.9 ps through the top's,
  against 1 ps, because the grade's clock aging derate at FF falls on a
  model's folded launch clock as the data derate; the top's descriptor
  inputs read hold up to 2.0 ps better once their input transition grows
  (12 ports or pairs over the limit at SS); and the reset pins' bound, which ignores the clock's
  latency, reads 351.9 ps better through the top's model (run 017; 3.2,
  7.9, 2.0 and 389.2 ps on releases 1.5 and 1.6). The integration notes,
  section 9, give the allowance for chip timing.
- Surviving mutants of sign-off's draw at the top: 5, 11, 14, 110 and 111
  (run 017), the same changes as release 1.0's survivors 6, 11, 14, 107 and
  108 (five equivalent at the ports, run 007). No new test was written for
  them.
- Weakness found by the bench's line copy pages: a lane copying whole lines
  alone takes 6,378 cycles for a page that the cycle model puts at 4,792,
  since six line credits do not cover the round trip through the
  concentrator (run 013; 7,062 in run 012). It bears on the throughput
  goal.
- Weakness of the stream_tail run's sweep page: it meets a chunk end on a
  grant of the chunk's own segment on the token stream alone, at one point
  of the page at each latency (3 chunk ends at each), and a change of one
  cycle in the fetch or sequencer pipeline can move it off; the RTL run
  then fails on its count, but the netlist runs print no count (run 018).
  A page with stream rests longer than its buffers has no bound on its
  chunk starts in the specification, so the run's bound of one read
  latency and 64 cycles holds its first page alone.
- Equivalence: two of the lane's 29,173 compare points,
  `u_fetch.seg_over` and one bit of the table builder's sums, are compared
  over 20,000 random cycles only (run 017; five registers in runs 014 to
  016). Array reads in the fetch unit that pass their array's end in
  unreachable or unused states leave `seg_over` to the solver's budget,
  and the sums are arithmetic past that budget. Proofs and assertions in a
  scratch copy, not kept, found no functional fault behind them on
  release 1.4, and the RTL change that let the check prove `seg_over`
  there was not taken (run 014, section 3).
- The lane is 40,825 cells from synthesis against the plan's 27,000
  and the top 46,439 against 16,000, so six lanes give 291,389
  cells against 232,000; the specification, section 1, gives the registers
  by unit that make them so.
- `signoff run --release` on release 1.7 ended SIGNOFF FAIL at both
  levels, with 28 checks passed at each, the record check included: the
  lane's on the throughput goal alone (run 017, section 6), the top's on
  the throughput goal and on the lane's verdict (run 018, section 3).

## Hand-off views

`make views` builds the hand-off files from the routed databases into
`build/handoff/`, and `make signoff` runs it: GDS of both levels (the top
merged with the lane), the LEF abstract and Liberty at SS, TT and FF of
both levels (the lane's are the files that the top read, the top's hold the
frozen pin map), netlists with and without physical cells, SPEF of both
levels at each corner, the constraints of both levels by mode with the
grade script, and a manifest with every file's hash, the commit and the
run. None of them is committed. The integration notes, sections 1 and 9,
describe them.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The design: lane and top units, cycle model, clocks, resets, grade, floorplans |
| `doc/format.rst` | The compressed format, table entries, tokens and error codes |
| `doc/interface.rst` | Ports, registers, handshakes, collision outcomes and reset lengths |
| `doc/design_review.rst` | Review findings, their fixes and the runs that cover them |
| `doc/verification.rst` | Testbench runs, unit tests, project checks, reference model and page set |
| `doc/integration.rst` | Notes for chip integration |
| `runs/` | Run records and the table of runs |

## Building

Every result is rebuilt from committed files and the installed tools.
`build/` may be a link to a scratch folder. A stage is redone when the content
of its inputs changes.

| Target | Result |
|---|---|
| `make sim` | The testbench's runs on the RTL |
| `make cases` | The reference page set and test cases, from the model |
| `make lane`, `make top` | Synthesis, floorplan, power grid, scan, placement and later stages of each level |
| `make check-floorplan` | Floorplan and scan targets of the placed levels |
| `make views` | Hand-off views in `build/handoff/`: GDS, abstracts and Liberty of both levels, netlists, SPEF, constraints by mode with the grade script, manifest |
| `make ci` | What CI runs (`.ci/run`) |
| `make sim-misses` | The bench's listed misses |
| `make signoff` | Both levels from a clean checkout to GDS, the hand-off views, the sign-off command and the project's checks |

The test command of CI is `.ci/run`, which installs its Debian packages and
runs `make ci`.

## Tools

The project needs the installed sign-off command `signoff` (its configuration
is in `signoff/`), Verilator, Yosys, OpenROAD, KLayout and Python 3 with
numpy. Synthesis, layout, simulation and equivalence run on the team's tools,
which `tools/README.rst` names with their versions and steps.
