# Stonecrop-DCMP

Stonecrop-DCMP is the texture-page decompressor of the cockpit SoC's GPU. It
decodes 64 KB pages, compressed with the project's LZ-plus-Huffman format,
from a 256-bit AXI4 read port into two 256-bit fill ports of the adjacent
texture cache slices. Six identical lanes (`dcmp_lane`, hardened) each decode
one page at a time; the top (`dcmp_top`) dispatches pages, reads memory for
all lanes and concentrates their output. The kit is ASAP7 with the automotive
long-life grade, at 900 MHz.

![Top level after run 010, six lanes in two rows of three, strips in the west column](doc/images/dcmp_top.png)

**The design is not signed off.** Release 1.0 is commit c0a8431, and its
figures come from the release run (run 009): `make signoff` on a clean
checkout with an empty build folder. The lane's whole sign-off is SIGNOFF
OPEN on the throughput goal alone, with 27 checks passed. The top's is
SIGNOFF OPEN on data slew, on the throughput goal and on levels (the lane's
verdict is open), with 26 checks passed. Of the project's checks, flat
timing fails on hold at FF (-3.3 ps on two AXI read inputs), and clock slew,
clock layers, skew through the hierarchy, SLVT share, IR sum, floorplan,
scan shift and four-state all pass. The hand-off views build and their check
passes (VIEWS PASS). `signoff run --release` on the lane ends SIGNOFF FAIL
on the throughput goal alone, with 28 checks passed; on the top it was not
run (see run 009).

After the release, commit f018f9e moves the top's boundary strips to the
north and south ends of the west column, so that no net of the top crosses a
row of lanes (run 010). On that layout the sign-off command's electrical,
slack, IR, routing and clock checks, run alone, pass: the worst data slew at
SS is 62.0 ps, setup +20.5 ps at SS and hold +14.6 ps at FF. The data slew
row is no longer pending. No whole sign-off and none of the project's checks
have run on it, so the figures below are the release's, and the picture
above shows this later floorplan.

## Targets and measured results

Figures come from the release run (run 009) at commit c0a8431: each level's
whole sign-off, and the project's checks where named.

| Target | Limit | Lane | Top |
|---|---|---|---|
| clk_core setup at SS with aging | WNS >= 0 at 1.111 ns | +67.5 ps | +4.7 ps; +13.7 ps flat through both levels |
| Hold at SS and FF | >= 0 | +9.1 ps at FF, +26.3 ps at SS | +6.6 ps at FF, +23.9 ps at SS; -3.3 ps at FF flat: open |
| Throughput on the reference set | 4.0 bytes a cycle a lane | 1.625 (bench), 1.862 over the sum of page times, 1.982 (model): open | the same bench: open |
| Skew through the hierarchy | 100 ps | 14.9 ps inside the lane | 72.2 ps at SS, 58.3 ps at FF, flat over 66,526 flip-flops (project check) |
| Clock slew, every clock-tree pin | 50 ps | 39.4 ps at SS (project check) | 43.3 ps at SS, 40.8 ps at FF (project check) |
| Data slew | 80 ps | 64.6 ps at SS | 9 pins over at SS, worst 105.7 ps, on nets across a lane row: open |
| Non-leaf clock wire on allowed layers | 100% | 100% on M5-M6 (project check) | 100% on M6-M7 (project check) |
| Static IR drop | 1% lane, 2% top, 3% total | 0.40% | 1.93%; 2.31% with the lane's added (project check) |
| SLVT share | 25% of cells | 1.87% over both levels (project check) | (same figure) |
| Lane outline | near 1.4:1 at 56%, at most 23,880 um2 | 1.40:1, 56.05%, 23,879.9 um2 | -- |
| Top outline | near 2:1, channels <= 8 um, at most 228,550 um2 | -- | 2.000:1, 7.776 um channels, 228,542 um2 |
| Size | about 232,000 cells | 38,963 | 36,139; 269,917 in all at six lanes |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.4%, 98.9%; 30 of 30, 18 of 20 | 99.6%, 99.1%; 26 of 30, 18 of 20 |
| DRC, LVS | no marker beyond a stock block's | 0, pass | 0, pass |
| Scan shift, four-state reset | every chain, no unknown control output | 4 chains, pass; four-state pass | 8 chains, pass; four-state pass |

## What is closed and what is open

Closed:

- Specification, format, interface and review tables, with the four later
  review cases (R-1 to R-4) fixed in the design and covered by bench runs.
  The line credit change of the third throughput attempt is reviewed (TR-1
  to TR-5) but not yet made.
- Reference model and page set before the RTL; full RTL of every unit at six
  lanes (`LANES = 6`, set from the first synthesis, run 001). RTL freeze at
  commit abd797f; one fix after it, for the drain race that the bench's
  drain run found (commit a418a16, run 009).
- Testbench written from the specification: eleven runs in the sign-off
  lists pass on the RTL and on both levels' netlists; coverage and mutants
  run in CI. A check of the literal pops, bound in RTL runs, catches
  mutant 31, which sign-off's own draw still counts as a survivor.
- Both levels synthesized, proved equal to their RTL, floorplanned by
  script, scan-stitched, routed to GDS with their views; the top reads the
  lane's abstract and one timing view per corner. The routed layouts are
  extracted as sign-off extracts them; scripted ECO stages repair the top's
  clock nets over 44 ps at SS, then slew, load, hold and unbuffered inputs,
  on those parasitics (runs 008 and 009).
- Hand-off views, release notes (`doc/release_notes.rst`) and integration
  notes for release 1.0, from the release run (run 009).

Open (each in `signoff/pending` at the release):

- Throughput: 1.625 bytes a cycle a lane against 4.0, 1.862 over the sum of
  page times against the model's 1.982 (run 008). One literal a cycle bounds
  the reference set near 2.36. Three attempts: the plan, the parse that
  weighs decode cycles, and line credits with a deeper token queue (1.952 in
  a scratch trial, reviewed, not yet in RTL).
- Listed bench miss, outside the sign-off lists (`make sim-misses`): the
  `cycles` run, in which 9 of 16 pages take more than 5% over the cycle
  model.
- Data slew at the top: 9 pins at SS over 80 ps, worst 105.7 ps, on nets
  of 134 to 140 um across a lane row, where no repeater can stand. The
  floorplan of run 010, after the release, ends it in the checks named
  above; a whole sign-off and a new release remain.
- Flat timing through both levels: hold at FF reads -3.3 ps on two paths
  from `m_axi_rdata` inputs to the read manager's registers, where the
  top's own sign-off reads +6.6 ps at FF on all paths. The port budgets
  count from the mean clock arrival, which the flat reading puts at
  400.6 ps at FF and the top's sign-off at 445.5 ps; the miss was not
  traced further (project check `flat_timing`, run 009).
- The top's levels check stays open while the lane's verdict is open.
- The lane is 38,963 cells against the plan's 27,000 and the top 36,139
  against 16,000, so six lanes give 269,917 cells against 232,000; the
  specification, section 1, gives the registers by unit that make them so.

## Hand-off views

`make views` builds the hand-off files from the routed databases into
`build/handoff/`, and `make signoff` runs it: GDS of both levels (the top
merged with the lane), the lane's LEF abstract and Liberty at SS, TT and
FF (the files that the top read), netlists with and without physical
cells, SPEF of both levels at each corner, the constraints of both levels
by mode with the grade script, and a manifest with every file's hash, the
commit and the run. None of them is committed. The integration notes,
section 1, describe them.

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
| `make views` | Hand-off views in `build/handoff/`: GDS, lane abstract and Liberty, netlists, SPEF, constraints by mode with the grade script, manifest |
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
