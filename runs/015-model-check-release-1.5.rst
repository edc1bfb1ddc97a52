.. ===========================================================================
.. 015-model-check-release-1.5.rst : timing models against flat timing
.. ===========================================================================

=========================================================
Run 015: timing models against flat timing, release 1.5
=========================================================

This run compares each level's hand-off timing models with the level's own
timing read flat, finds that the lane's models were written on the wrong
parasitics, writes them on the extract stage's, rebuilds the top on the new
models and makes the release run of version 1.5: ``make signoff`` from a
clean checkout with an empty build folder. Neither the RTL nor a floorplan,
grid or clock script changed.

1. Timing models against flat timing
====================================

Release 1.4 hands over a Liberty model of each level at SS, TT and FF, and
no timing had compared them with the layouts that they stand for. A new
project check, ``scripts/signoff/model_timing.py`` (``make check-models``,
part of ``make checks``), reads each level twice in the router's timer:
once with the model of a corner as the one cell of a wrapper that has the
level's ports, and once with the level's netlist and parasitics flat, the
top with the lane's netlist and parasitics under each instance. Both
readings take the level's functional constraints as the models were
written (``block_views`` set, so the arcs of both modes are timed), the
grade derates, propagated clocks and on-chip variation, and every port
delay from the clock's edge at the pin, because a model holds the clock's
insertion delay inside its arcs. At SS for setup and hold and at FF for
hold, the check fails where a port reads more than 1 ps better through the
model than flat, the rounding of the model's tables, or where the flat
reading times a port that the model has no arc for. The clock ports are
left out, since their slack is that of every path that they launch.

On the build of release 1.4's layout the top's models passed, behind the
flat reading by up to 8.4 ps for setup at SS, 4.2 ps for hold at SS and
2.5 ps for hold at FF. The lane's failed: ahead by 1.8 ps for setup at SS,
by 6.6 ps for hold at SS and by 4.2 ps for hold at FF, the worst at
``pg_dst[38]``. There the flat reading gave a clock arrival of 198.6 ps, a
data arrival of 109.3 ps and a requirement of 96.3 ps, against 89.6 ps
through the model. The lane's models and its final report were written on
the router's own extraction of the routed lane, while sign-off, the top's
views and the flat checks read the extract stage's, which prices each via
cut as sign-off does. Read on the router's extraction, the flat lane
matched its models to 0.0 ps at every port. The lane's views stayed on the
router's extraction in run 008, when the extract stage was added, because
views on the priced extraction moved the top's clock tree to 59.5 ps of
slew; the top's tree above the leaves has been drawn by script since run
012, so that reason no longer holds.

Commit d646376 writes the lane's abstract, models and final report from
``final.spef``, the extract stage's parasitics, and the final report now
requires them. The new lane models read 0.0 ps ahead of the flat lane at
every checked corner on release 1.4's sign-off parasitics.

The models hold no derate: the slow model's arc from ``fill0_valid`` reads
about 845 ps, which the grade's 5% late derate on both cells and wires
takes to about 931 ps, against 924.7 ps flat. Chip timing must therefore
apply the grade script to the models as to every other cell, which the
integration notes, section 9, now say. Setup at FF through the models is up
to 9.0 ps better than flat at the top and 3.1 ps in the lane, because the
grade's clock derate at FF falls on the model's arcs as a data derate. This
first form of the check printed setup at FF as a note, although sign-off
reads setup at FF as well; section 5 holds it to the limit.

``make check-models-negative`` runs the check on the top's own build with
the delays of ``fill0_valid`` in a copy of the slow model cut by a tenth,
on which the check exits 1 with that port 87.0 ps ahead, and with a model
that does not exist, on which it exits 2. Both passed on release 1.4's
build. Section 5 gives the negative run of the check's stricter form on the
release run's build.

2. Views and scan checks
========================

A model written with several corners loaded takes the slow corner's delays
into the fast view. The views check now requires the same delay arcs in a
level's three models and every arc faster at TT than at SS and faster at FF
than at TT; the lane's 868 arcs and the top's 2,796 passed on release 1.4's
views. Its negative run gained a fourth copy, with the top's slow model in
place of the fast one, on which the check fails.

The scan check compared the date of each netlist with that of its chains
file. A stage is redone when its inputs' content changes, so an unchanged
chains file can be newer than the netlist that it describes, and the check
failed on a correct build. The date comparison is gone; the shift
simulation already holds every flip-flop's arrival to its place in the
chains file, and the negative run's swapped link still fails. ``make scan``
and ``make scan-negative`` passed on release 1.4's build.

3. Top rebuilt on the new lane models
=====================================

The top's synthesis and layout read the lane's models, so the top was
rebuilt from synthesis in a trial checkout before the release, and the
release run's flow gave the same figures. On the extract stage's
parasitics they moved by up to 2 ps, and the tree kept its margin under
50 ps, as below. The pins stayed on the frozen map.

===============================  ==================  ==================
Flow figure, top                 Release 1.4         Run 015
===============================  ==================  ==================
Setup WNS at SS                  +20.0 ps            +18.0 ps
Hold WNS at FF, SS               +16.6 ps, +41.5 ps  +16.4 ps, +43.1 ps
clk_core slew at SS, FF          41.4 ps, 34.9 ps    42.6 ps, 36.5 ps
clk_core skew at SS              13.6 ps             15.0 ps
Flat setup at SS, hold at FF     +29.1 ps, +8.9 ps   +27.1 ps, +8.9 ps
Cells of the final layout        89,224              89,455
===============================  ==================  ==================

4. Release run
==============

The release run was ``make signoff THREADS=8 SIGNOFF_ARGS=--record
RUN=015`` on a clean checkout of commit d646376, with ``build/`` a link to
an empty folder. It started at 23:40 UTC. Both levels built from synthesis
to GDS in 7 minutes, and the hand-off views built and passed their check,
28 files with the manifest naming run 015, at 23:49. The lane's routed layout,
netlist and abstract are those of release 1.4 byte for byte (release 1.4's
lane was rebuilt from a clean checkout of commit 5392fea to compare), and
its extraction differs only in its date line. The lane's whole sign-off
took 27 minutes and the top's 88, the project's checks followed
and all ten passed, and ``make signoff`` ended at 02:14 UTC with exit
status 0.

::

    SIGNOFF OPEN dcmp_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS pass 0.065534 ns (at least 0), pg_dst[34] to pg_dst_q[34]$_DFF_P_/D
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS pass 0.016726 ns (at least 0), m_axi_arready to u_axi_read.north_count[0]$_DFF_P_/D
    hold/func/FF pass 0.016435 ns (at least 0), u_axi_read.r_data_n[80]$_DFF_P_/QN to u_axi_read.r_data_n[29]$_DFF_P_/SI
    slew/func/SS pass 0 pins over; worst load_slew35298/A 0.07481 ns (at most 0.08)
    drop/VSS pass 1.9679 % (at most 2), 13.8 mV at u_lane2 (582.552, 66.933)
    fail bench_bytes_per_cycle_per_lane: 1.642 (at least 4)
    VIEWS PASS

The project's checks gave the lines below.

::

    clock_slew      SS func max slew                     38.5 ps  (at most 50 ps)  pass  at clkbuf_leaf_89__09998_/A (tree); 0 of 10014 pins over
    clock_slew      SS func max slew                     42.6 ps  (at most 50 ps)  pass  at clkbuf_2_3_0_clknet_root32603/A (tree); 0 of 14257 pins over
    clock_slew      FF func max slew                     36.5 ps  (at most 50 ps)  pass  at clkbuf_2_3_0_clknet_root32603/A (tree); 0 of 14257 pins over
    clock_layers    dcmp_top on allowed layers        100.000 %   (must be 100 %)  pass  0 wires or vias off the allowed layers outside pin access
    skew_hierarchy  SS clk_core skew                     32.0 ps  (at most 100 ps)  pass  69550 flip-flops
    skew_hierarchy  FF clk_core skew                     26.3 ps  (at most 100 ps)  pass  69550 flip-flops
    flat_timing     SS func setup WNS                    27.1 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    flat_timing     FF func hold WNS                      8.9 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    model_timing    SS hold model ahead                   0.0 ps  (at most 1 ps)  pass  577 ports, model behind by up to 0.9 ps (median 0.0 ps), worst at rd_data[255]
    model_timing    SS setup model ahead                  0.0 ps  (at most 1 ps)  pass  1080 ports, model behind by up to 11.1 ps (median 5.3 ps), worst at m_axi_rdata[29]
    model_timing    FF hold model ahead                   0.0 ps  (at most 1 ps)  pass  1078 ports, model behind by up to 3.0 ps (median 0.2 ps), worst at m_axi_rdata[81]
    slvt_share      dcmp_top SLVT share                  2.11 %   (at most 25 %)  pass
    ir_sum          VSS drop, levels added              2.382 %   (at most 3 %)  pass  0.414 (dcmp_lane) + 1.968 (dcmp_top)
    SCAN PASS dcmp_top: 8 chains shift exactly their lengths
    XPROP PASS dcmp_top: no control output unknown after reset

The lane's figures equal those of run 014. The top's moved with its new
layout: setup at SS fell to +16.7 ps, now on the path from
``m_axi_arready`` to the AXI read manager's count register, and the worst
data slew rose to 74.8 ps at SS, on the repair buffers of the
``scan_mode`` net in the spine, where run 014 read 64.8 ps on the same net.
Both pass, with less margin. The figures that ``--record`` wrote to the
table of sign-off figures changed for the top alone (cell area, hold,
power, setup, cells from synthesis and wire length).

=====================================  ===================  ===================
Figure                                 Release 1.4 (014)    Release 1.5 (015)
=====================================  ===================  ===================
Lane setup WNS at SS                   +65.5 ps             +65.5 ps
Lane hold WNS at FF, SS                +8.9 ps, +25.0 ps    +8.9 ps, +25.0 ps
Top setup WNS at SS                    +20.2 ps             +16.7 ps
Top hold WNS at FF, SS                 +16.6 ps, +41.5 ps   +16.4 ps, +43.0 ps
Data slew at SS, lane and top          67.4 ps, 64.8 ps     67.4 ps, 74.8 ps
Top clock slew at SS, FF               41.6 ps, 34.9 ps     42.6 ps, 36.5 ps
Skew through the hierarchy at SS, FF   31.8 ps, 22.4 ps     32.0 ps, 26.3 ps
Flat setup at SS, hold at FF           +29.1 ps, +8.9 ps    +27.1 ps, +8.9 ps
Lane IR drop, top IR drop              0.41%, 1.97%         0.41%, 1.97%
IR drop of both levels added           2.38%                2.38%
SLVT share                             2.08%                2.11%
Cells from synthesis, lane and top     39,173, 46,651       39,173, 47,015
Top power at TT                        297.4 mW             296.7 mW
Mutants at the top (all, control)      27 of 30, 18 of 20   27 of 30, 18 of 20
Hand-off files                         28                   28
=====================================  ===================  ===================

CI (``.ci/run`` with an empty HOME and ``THREADS=4``) passed on commit
d646376 in about 19 minutes, while the release run went on.

5. Model check by class and drive
=================================

The model check of the release compared one slack per port, the worst of
all paths through it, with no input transition on any port, in the
functional mode alone. Copies of the models with planted faults showed
what that leaves unread. Each copy below passed it.

==============================================  =========================================
Planted fault                                   Why the release's check passed it
==============================================  =========================================
Lane: ``pg_valid`` checks and ``ln_valid``      Every table read at its first point, the
delays eased beyond each table's first point    one that no driven port uses
Lane: input pin capacitance cut a hundredfold   No port has a driver, so no delay reads it
Top: setup arc of ``rst_core_n`` deleted        The port's worst path ends at an output
Top: arcs from ``rst_core_n`` to                Another input's path to ``fill0_valid``
``fill0_valid`` deleted                         and the port's own paths stay worse
Top: arcs of ``scan_en`` deleted                ``scan_en`` has no timed path in the
                                                functional mode, nor in shift, which
                                                holds it by case analysis
==============================================  =========================================

The check now reads each mode (func and shift) in two ways: as the models
were written, without port drivers, and with the level's own drivers,
which put each table at the transition and pin load that the level's
sign-off reads. Each port is compared three ways, each input to each
output pair by pair, each input to the level's own end points (the outputs
under a false path), and each output from the level's own start points
(the inputs under a false path, in a session of its own, since the timer
cannot take back a false path without those of the constraints that it
overlaps). The ports that neither reading times in any mode are listed in a
note. The checks' copies of a SPEF file with ``|`` as its divider now carry
a digest of their source's path, since the lane's and the top's files
share their names (``SS.spef``); the release's files use ``/``, so no copy
was made.

Run on the release run's layouts and models, after the release run, the
check passes the lane's models within 1 ps everywhere but setup at FF, and
finds four faults in the top's. Its lines, shortened:

::

    dcmp_lane  FF setup model ahead    3.2 ps (at most 1 ps)  MISS  most ahead at func limits OUT scan_out[3] (3.2); over the limit at 216 ports
    dcmp_lane  SS setup 0.8, SS hold 0.9, FF hold 0.8 ps ahead at most, pass; no arc missing
    dcmp_top   SS setup model ahead  389.2 ps (at most 1 ps)  MISS  func limits IN presetn (389.2), func limits IN rst_core_n (294.1); over the limit at 11 ports: presetn, rst_core_n, desc_len[11], desc_len[1] ..
    dcmp_top   SS hold model ahead     2.0 ps (at most 1 ps)  MISS  shift written IN desc_len[11] (2.0); over the limit at 10 ports: desc_len[11], desc_len[1], desc_dst[11], desc_dst[1] ..
    dcmp_top   FF setup model ahead  216.9 ps (at most 1 ps)  MISS  func limits IN rst_core_n (216.9), presetn (202.9); over the limit at 645 ports: .. fill0_data[19] (7.9) ..
    dcmp_top   FF hold model ahead     1.7 ps (at most 1 ps)  MISS  shift written IN desc_len[11] (1.7); over the limit at 9 ports
    dcmp_top   no arc missing; 62 ports timed by neither reading in any mode (unread inputs such as apb_paddr[0], and scan_en and scan_mode)

The faults have three causes.

* The reset pins. The constraints bound ``rst_core_n`` and ``presetn`` to
  1,111 ps from the pin with ``-ignore_clock_latency``, and a model holds
  the clock's latency inside its arcs, so the bound read through the model
  is too easy by the clock's insertion delay and more: 389.2 ps at
  ``presetn`` and 294.1 ps at ``rst_core_n`` at SS (flat 491.0 ps against
  871.1 ps through the model for ``presetn``, without drivers).
* The descriptor inputs. Ten ``desc_*`` inputs pass through chains of
  hold buffers of about 160 ps before the dispatcher's registers. With no
  input transition the model matches the flat reading exactly
  (``desc_len[11]``: -369.2 ps of hold slack in both, in the form that the
  check reads). With the level's drivers, the flat reading's data arrival
  grows by 16.3 ps and its clock by 11.3 ps, and the model's by 10.5 ps and
  3.6 ps, so the model reads hold 2.0 ps better at SS and 1.7 ps at FF, and
  setup 1.5 ps better at the transition limits.
* Setup at FF. The grade derates clock cells late by 1.0815 at FF, which
  also delays the launch clock in a setup check, while a model's arcs,
  which hold the launch clock's insertion delay, take the data cells'
  1.05. The difference, 3.15% of the insertion delay (about 124 ps in the
  lane and 343 ps at the top at FF), is 3.9 ps and 10.8 ps; the check
  reads up to 3.2 ps in the lane and 7.9 ps at the top's outputs. Sign-off
  reads setup at FF with more than 170 ps of slack at both levels.

None of them is mended in this run. Models written for each mode with the
drivers of chip integration, and a reset bound that counts the clock's
latency, are the changes that they point to; each changes the hand-off or
the constraints, so that the layouts are rebuilt and signed off again. The
check's miss is listed in ``signoff/pending`` under ``model_timing``, and
the integration notes, section 9, give the three for chip timing.

``make check-models-negative`` now plants three faults in copies of the
top's slow model and requires the check both to fail and to name the
planted fault, since the top's own models miss the limit elsewhere: the
delays of ``fill0_valid`` cut by a tenth, the same cut beyond each table's
first row and column, which only a reading with drivers or at the limits
reaches, and the arcs from ``rst_core_n`` to ``fill0_valid`` deleted. On
the release run's build it gave the lines below. In the second copy
``fill0_valid`` reads 90.5 ps ahead at the transition limits and no better
than flat without drivers or with the level's drivers, so only the new
reading catches it.

::

    model_timing    SS setup model ahead                389.2 ps  (at most 1 ps)  MISS  .. over the limit at 13 ports or pairs: presetn, rst_core_n, fill0_valid, rst_core_n>fill0_valid, ..
    PASS model check on a faster model (exit 1, names the fault)
    model_timing    SS setup model ahead                389.2 ps  (at most 1 ps)  MISS  .. over the limit at 13 ports or pairs: presetn, rst_core_n, fill0_valid, rst_core_n>fill0_valid, ..
    PASS model check on a tables model (exit 1, names the fault)
    model_timing    SS setup arcs missing                   2     (none)  MISS  func written THRU rst_core_n>fill0_valid; func limits THRU rst_core_n>fill0_valid
    PASS model check on a unarced model (exit 1, names the fault)
    model_timing: CANNOT RUN, timing model .../negative/missing_SS.lib does not exist
    PASS model check on a missing model (exit 2, names the fault)

Of the planted copies that the release's check passed, the two lane copies
were run with the check in its form before the reading at the limits was
added, and both failed with the level's drivers: the eased tables at
157.6 ps ahead (``ln_valid``, setup at SS) and the cut capacitance at
14.3 ps (``rd_data[225]``). The deletion of the arcs from ``rst_core_n`` to
``fill0_valid`` is the negative run's third copy. The copy without the
setup arc of ``rst_core_n`` was not run again. The deleted arcs of
``scan_en`` would still pass, since no reading times that pin; the check's
note lists it among the 62 ports that neither reading times.

6. Release mode
===============

``signoff run --release`` was started on the lane at 02:15 UTC, after the
release run, in a folder of its own, to be followed by the top's. The machine
was replaced while it ran, and its outcome was lost with the release run's
build. Run 016, section 2, rebuilt commit d646376 on the new machine: the
lane's whole sign-off gave this run's figures to the last digit, and the top's
flow gave those of section 3. Release mode then ran on release 1.6 instead of
this build (run 016, section 4).

7. Not run
==========

The logs of the first model check on release 1.4's build and of the
trial rebuild of section 3 were on a machine that was replaced, and are
not quoted; their figures stand as
written when they ran. The views check's fourth negative copy and the scan
check's change were run on release 1.4's build and not again on the
release run's. The release run does not include the bench's listed misses
(``make sim-misses``), the project checks' runs on their planted faults or
the stricter model check of section 5, which ran afterwards on its build.
No chip-level timing read the models. Models for each mode, a reset bound
that counts the clock's latency and the margin of the top's data slew
(74.8 ps on the ``scan_mode`` net) were not worked on. The SRAMs' clock
lead on the lane's flip-flops (68.1 ps at SS) and the later arrival of the
top's west clock branches were not traced.
