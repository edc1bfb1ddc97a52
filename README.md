# Stonecrop-DCMP

Stonecrop-DCMP is the texture-page decompressor of the cockpit SoC's GPU. It
decodes 64 KB pages, compressed with the project's LZ-plus-Huffman format,
from a 256-bit AXI4 read port into two 256-bit fill ports of the adjacent
texture cache slices. Six identical lanes (`dcmp_lane`, hardened) each decode
one page at a time; the top (`dcmp_top`) dispatches pages, reads memory for
all lanes and concentrates their output. The kit is ASAP7 with the automotive
long-life grade, at 900 MHz.

![Top level placement of releases 1.1 and 1.2, six lanes in two rows of three, boundary strips at the ends of the west column](doc/images/dcmp_top.png)

**The design is not signed off.** Release 1.2 is commit dc83b4f, and its
figures come from the release run (run 012): `make signoff` on a clean
checkout with an empty build folder. The lane's whole sign-off is SIGNOFF
OPEN on the throughput goal alone, with 27 checks passed. The top's is
SIGNOFF OPEN on the throughput goal and on levels (the lane's verdict is
open), with 27 checks passed. The project's nine checks all pass: clock
slew, clock layers, skew through the hierarchy, flat timing, SLVT share, IR
sum, floorplan, scan shift and four-state. The hand-off views build and
their check passes (VIEWS PASS). `signoff run --release` ended SIGNOFF FAIL at both
levels on the throughput goal, and at the top on the lane's verdict (run
012, section 5).

Release 1.2 has the RTL, the lane layout and the top floorplan of release
1.1 (commit c3d247b, run 011): six line credits between each lane and the
concentrator and a token queue of eight, the third attempt on the
throughput goal, and a top floorplan in which no net crosses a row of
lanes. The top's clock tree above the leaves is now drawn by script from
the floorplan, with one tap for each column of lanes, and the bench's lanes
run catches the lane's last surviving mutant (run 012). Releases 1.0 and
1.1 are superseded.

## Targets and measured results

Figures come from the release run (run 012) at commit dc83b4f: each level's
whole sign-off, and the project's checks where named.

| Target | Limit | Lane | Top |
|---|---|---|---|
| clk_core setup at SS with aging | WNS >= 0 at 1.111 ns | +57.8 ps | +35.4 ps; +23.1 ps flat through both levels |
| Hold at SS and FF | >= 0 | +8.9 ps at FF, +27.6 ps at SS | +14.6 ps at FF, +42.6 ps at SS; +8.9 ps at FF flat |
| Throughput on the reference set | 4.0 bytes a cycle a lane | 1.637 (bench), 1.927 over the sum of page times, 1.982 (model): open | the same bench: open |
| Skew through the hierarchy | 100 ps | 13.6 ps inside the lane | 45.6 ps at SS, 30.8 ps at FF, flat over 69,550 flip-flops (project check) |
| Clock slew, every clock-tree pin | 50 ps | 42.7 ps at SS (project check) | 37.3 ps at SS, 33.9 ps at FF (project check) |
| Data slew | 80 ps | 67.7 ps at SS | 67.2 ps at SS |
| Non-leaf clock wire on allowed layers | 100% | 100% on M5-M6 (project check) | 100% on M6-M7 (project check) |
| Static IR drop | 1% lane, 2% top, 3% total | 0.50% | 1.96%; 2.45% with the lane's added (project check) |
| SLVT share | 25% of cells | 1.83% over both levels (project check) | (same figure) |
| Lane outline | near 1.4:1 at 56%, at most 23,880 um2 | 1.40:1, 56.4% at the floorplan, 23,879.9 um2 | -- |
| Top outline | near 2:1, channels <= 8 um, at most 228,550 um2 | -- | 2.000:1, 7.776 um channels, 228,542 um2 |
| Size | about 232,000 cells | 39,011 | 46,224; 280,290 in all at six lanes |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.4%, 98.9%; 30 of 30, 20 of 20 | 99.6%, 99.1%; 27 of 30, 18 of 20 |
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
  commit abd797f; after it, the drain race fix (commit a418a16, run 009) and
  the line credit change with its token queue (run 011), each for a
  reason that a run recorded.
- Testbench written from the specification: eleven runs in the sign-off
  lists pass on the RTL and on both levels' netlists; coverage and mutants
  run in CI. Checks bound in the project's RTL runs catch mutant 31 and
  hold the line credits to the specification (TR-2, TR-5); sign-off's own
  draw runs without them and still counts mutant 31 as a survivor. The
  lanes run's line copy check catches the lane's mutant 98, so the lane's
  draw leaves no survivor (run 012).
- Both levels synthesized, proved equal to their RTL, floorplanned by
  script inside their outline goals, scan-stitched, routed to GDS with
  their views; the top reads the lane's abstract and one timing view per
  corner. The routed layouts are extracted as sign-off extracts them;
  scripted ECO stages repair the top's clock nets over 44 ps at SS, then
  slew, load, hold and unbuffered inputs, on those parasitics (runs 008 to
  012).
- Data slew at the top: the floorplan of run 010 leaves no net across a
  row of lanes, and the worst data pin reads 67.2 ps at SS (run 012).
- The top's clock tree above the leaves is drawn by script from the
  floorplan: a trunk along the spine, binary branches to one tap under
  each column of lanes and one in the west column, and a measured balance
  of the taps, with the tree builder below the taps only (specification,
  section 6.4). Clock slew reads 37.3 ps at SS and skew through the
  hierarchy 45.6 ps (run 012).
- Hand-off views, release notes (`doc/release_notes.rst`) and integration
  notes for release 1.2, from the release run (run 012).

Open (each in `signoff/pending` unless said otherwise):

- Throughput: 1.637 bytes a cycle a lane on the bench against 4.0, 1.927
  over the sum of page times against the model's 1.982. One literal a cycle
  bounds the reference set near 2.36 (run 002). Three attempts, each
  measured: the plan (1.625), the parse that weighs decode cycles (the
  model's 1.98 over page times, 1.68 without it), and six line credits with
  a token queue of eight in RTL (run 011).
- Listed bench miss, outside the sign-off lists (`make sim-misses`): the
  `cycles` run, in which 6 of 16 pages take 5.6% to 13.3% more cycles than
  the cycle model, against 5%.
- Thin margins, passing but not in `signoff/pending`: the top's IR drop is
  1.96% against its 2% share (run 012). Flat hold at FF, +0.3 ps in
  release 1.1, reads +8.9 ps inside a lane in run 012; release 1.1's thin
  figure came from input budgets counted from a mean clock arrival that the
  lanes' earlier flip-flops pulled 12.6 ps early (run 012, section 3).
- Surviving mutants of sign-off's draw at the top: 6, 11, 14, 108 and 109,
  the same changes as release 1.0's survivors 6, 11, 14, 107 and 108 (five
  equivalent at the ports, run 007). No new test was written for them.
- Weakness found by the bench's line copy pages: a lane copying whole lines
  alone takes 7,062 cycles for a page that the cycle model puts at 4,792,
  since six line credits do not cover the round trip through the
  concentrator (run 012, section 2). It bears on the throughput goal.
- The lane is 39,011 cells from synthesis against the plan's 27,000
  and the top 46,224 against 16,000, so six lanes give 280,290
  cells against 232,000; the specification, section 1, gives the registers
  by unit that make them so.
- `signoff run --release` on release 1.2 ended SIGNOFF FAIL at both levels:
  the throughput goal fails in release mode, and the top's levels check
  fails on the lane's release-mode verdict (run 012, section 5).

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
