.. ===========================================================================
.. 024_model_trace.rst : model differences traced, views scripts mended
.. ===========================================================================

====================================================
Run 024: timing model differences traced and mended
====================================================

Run 024 traces each difference of run 023 over the 2 ps bound to its cause
and changes how the timing models are written. The views were rebuilt from
the release 1.0 database (run 022) by ``make views THREADS=2`` at commit
a7fb822, in 43 minutes; two threads were used because the SDC step runs
two sessions side by side. ``make views-model-check THREADS=3`` (7.5
minutes), ``make views-model-check-selftest THREADS=3`` (3 minutes) and
``make views-check THREADS=4`` ran at commit 9bdf37e, which changes only
the check. The netlist, LEF, GDS,
SDC and SPEF came out byte for byte as the release's, so only the models
differ. Causes were traced at FF and SS in scratch sessions of both timers
on the release views.

1. Causes
=========

The router's timer by default times the inputs of a gate
that carry one signal as switching together, and sign-off's timer times
each arc alone. The setup path of ``ring_in_valid`` passes an OA332x1 whose
A1, B1 and C1 are tied:

.. code-block:: text

   flat, sign-off's timer   0.750  11.352  24.980  5371.607 v _084419_/Y (OA332x1_ASAP7_75t_L)
   router, joint inputs     0.750  11.357  29.755  5366.603 v _084419_/Y (OA332x1_ASAP7_75t_L)
   router, one by one       0.750  11.357  24.984  5361.833 v _084419_/Y (OA332x1_ASAP7_75t_L)

The hold path of the same port passes an AO32x1 with A2 and A3 tied, 17.03
ps in flat timing and 14.49 ps in the router. With the router's joint
timing of gate inputs switched off alone, the four untraced differences of run 023 closed at every corner:
``ring_in_valid`` came within 0.42 ps, ``cache_fill_ready`` within 0.26 ps,
and ``mc_write_ready`` setup within 2.0 ps (from -5.12 ps at SS). The gates
on the last two paths were not looked at one by one. What is left at
``mc_write_ready`` is the port net's, as below.

A model input carries its port net as one lumped load
(11.87 fF for ``cache_evict_valid``), and the model's arcs hold the wire's
own delay from an ideal edge at the pin. Flat timing drives the RC net. At
FF, early side, ``cache_evict_valid`` to ``input285/A``:

.. code-block:: text

   flat, driver on RC net       12.206 ps driver and wire, slew 29.6 ps at the load
   model, driver on lumped load  9.031 ps, and 4.639 ps of wire in the arc
   router, driver on RC net      6.295 ps driver, 5.928 ps wire

The model's input arrives about 1.5 ps late there, so hold is optimistic (+2.38
ps at ``mc_return_data[249]`` and ``cache_evict_valid``) and setup
pessimistic. The explanation of run 023 for ``mc_return_data[249]``,
``mc_return_data[183]`` and ``cache_evict_valid`` holds in part: the driver
into the lumped load is slower than into the RC net, but the larger share
is the wire delay that the arc adds again. The same holds for the clock
pins, where it made early clock to output arcs up to 0.34 ps late.

Sign-off's timer gives a gate's output the
worst slew over all its inputs, those held constant by ``scan_mode``
included; the router does not. ``_120032_/A`` on the path of
``mc_write_valid`` is held at 0 and carries 80.2 ps of slew in flat timing
(18.2 ps in the router), so the NOR2x1 output has 28.9 ps of slew flat and
24.8 ps in the router, and the OA21x2 after it is 0.6 ps slower flat. The
model's late arc was 0.41 ps short at SS.

For ``core_rst_n`` the flat path under the reset's maximum delay ends at
the ``scan_mode`` bypass gate:

.. code-block:: text

   _077530_/A (AND2x2_ASAP7_75t_L)       937.50   54.67  882.83 (MET)

The check has no clock, and a Liberty model holds checks against a clock
only. ``ring_rst_n`` has the same kind of path (``_095727_/A2``, 907.91 ps
at SS), 0.8 ps tighter than its register path.

2. Fixes
========

* The router's hook ``tools/hooks/views_model.tcl`` switches its joint
  timing of gate inputs off before the models are written.
* The early side of each model is written with the input port nets shorted
  (``flow/port_nets.py``, read with ``read_spef -min``). No driver reaches
  the far end of an RC net sooner than it charges the same load lumped, so
  the hold arcs and early clock to output arcs can no longer be late.
* ``flow/views_probe.tcl`` times the netlist and SPEF in sign-off's timer
  under the model's constraints at clock slews of 0 to 40 ps, and
  ``flow/model_guard.py`` raises each late clock to output table and lowers
  each early one by its largest miss. The largest moves were 3.77, 2.19 and
  1.53 ps (late, SS, TT, FF) and 0.20 ps (early). The model constraints keep
  the port driver on the data inputs for this, and only the clock ports
  lose it.
* The check misses on any model slack above flat timing, at any size.
* ``core_rst_n`` and ``ring_rst_n`` get a bound on the chip's side in the
  integration notes (section 6): 882 ps and 907 ps to the pin.

3. Results
==========

The table below gives each corner before (run 023) and after, model slack
less flat slack over all 2,554 slacks. The largest difference leaves
``core_rst_n`` out.

======  ========================  ===============  ========================  =====================
Corner  Largest difference        Over 2 ps        Optimistic slacks         ``core_rst_n`` setup
======  ========================  ===============  ========================  =====================
SS      -8.95 / -6.58 ps          9 / 30           609 / 1 (+2.25 / none)    +215.1 / +214.9 ps
TT      -5.96 / -6.67 ps          9 / 31           866 / 1 (+2.38 / none)    +157.0 / +156.8 ps
FF      -4.70 / -6.24 ps          9 / 31           666 / 1 (+2.38 / none)    +123.5 / +123.2 ps
======  ========================  ===============  ========================  =====================

The one optimistic slack left at each corner is ``core_rst_n``. The check
reported:

.. code-block:: text

   model  func SS  MISS  1280 ports, 2554 slacks compared, 6 untimed in both runs,
          worst setup +214.910 ps at core_rst_n (882.826 flat, 1097.736 model),
          worst hold -6.582 ps at mc_return_data[249] (70.884 flat, 64.301 model),
          30 over 2.0 ps, 1 optimistic, most +214.910 ps at core_rst_n setup, 0 faults
   model  func FF  MISS  ... worst hold -6.242 ps at mc_return_data[249] (35.434 flat,
          29.191 model), 31 over 2.0 ps, 1 optimistic, most +123.240 ps at core_rst_n setup
   selftest hold arc of cache_fill_ready to +0.5 ps   caught, difference moved hold +0.797 ps to +0.500 ps
   5 passed, 0 failed

Outputs now lie 0.14 to 1.18 ps under flat timing. Apart from
``core_rst_n``, the slacks over the bound are all pessimistic: the hold of
26 or 27 inputs on port nets of 3.8 to 12.6 fF, by up to 6.67 ps, which
the shorted port nets cost, and the setup of three or four of the same
inputs (``cache_evict_valid``, ``mc_return_data[249]``,
``mc_return_data[183]``, ``mc_write_ready``), by up to 3.08 ps, where the
driver into the lumped load is slower than into the RC net. These stay as
listed misses, so the three model items still miss. ``make views-check
THREADS=4``, with the sign-off slack of the release build, passed the other
29 items as at release 1.0 (19 minutes), the LEF linking with each new model
as one placed instance with 1,282 pins and 2,558 arcs.

4. What failed or went unchecked
================================

* A guard that estimated each table's interpolation error from its own
  second differences moved late tables by up to 5.5 ps and put 360 slacks
  over the bound at SS; it was dropped for measured arrivals.
* A ``read_spef -min`` file with the input port nets alone left every other
  net without early parasitics in sign-off's timer (clock latency 100 ps
  short at SS), so ``flow/port_nets.py`` copies the whole SPEF.
* Loads set after the SPEF did not reach sign-off's timer, which keeps each
  net's reduced parasitics: ``set_load -pin_load`` 0, 2 and 4 fF left the
  arrival at ``mc_write_valid`` at 537.841 ps. The output arcs are therefore
  held to measured arrivals at the constraints' 4 fF only, and their load
  axis elsewhere is the router's.
* The setup and hold arcs of the inputs get no measured guard. The check
  found none of them above flat timing at the check's driver and clock
  slews, the closest 0.04 ps under at SS and TT.
* ``core_rst_n`` stays a miss of the check, which does not apply the bound
  of the integration notes to the model.
* The shift mode is still not modelled or compared, as in run 023.
