.. ===========================================================================
.. 023_model_check.rst : timing models against flat timing at the ports
.. ===========================================================================

==========================================
Run 023: timing models against flat timing
==========================================

Run 023 is ``make views-model-check THREADS=2`` at commit c79672e, with
``VIEW_DIR`` set to the hand-off views that ``make views`` wrote in the
release build of commit 9514580. It read their ``meknes_lce.v``, the LEF
for the model's pins, and the SPEF, func SDC and model Liberty of SS, TT
and FF, and nothing else of that build. The self-test is ``make views-model-check-selftest THREADS=1`` at
commit 3d0d0f0 on the same views. Each flat session took 193 to 208 s and
each model session 11 or 12 s. Each corner's model missed the 2 ps bound
at 9 of its 2,554 port slacks, so the three items are listed as MISS below.
Every output and all inputs but seven (six at TT and FF) agree within the
bound.

1. Method
=========

Each corner is timed twice in OpenSTA 3.1.0, one session for the flat block
and one for the model, with the corner's libraries and the same func SDC.
The table below gives what each run reads.

=======================  ========================================  ========================================
Item                     Flat run                                  Model run
=======================  ========================================  ========================================
Design                   ``meknes_lce.v`` with the corner's SPEF   top holding one ``meknes_lce`` instance
                                                                   of the corner's model, each pin on a
                                                                   port of the same name
Clocks, uncertainty,     hand-off SDC of the corner                the same lines
exceptions, cases
Derates                  0.95 early, 1.05 late, SRAM 0.90 / 1.10   the same, on the model cell as on any
                                                                   cell
Drivers and loads        ``BUFx4_ASAP7_75t_R`` on every input,     the same
                         4 fF on every output
Port delays              budget against the reference register's   budget plus the reference pin's arrival
                         clock pin                                 in the flat run (inputs), budget less
                                                                   it (outputs), against the clock port
=======================  ========================================  ========================================

The flat run gives each reference pin's late and early clock arrival, and
OpenSTA uses the late one for ``-max`` and the early one for ``-min`` on
both inputs and outputs. Both runs then print each port's worst setup and
hold slack. A port held by case analysis, and a hold check cut by a false
path, counts as untimed, and a port timed in one run only is a fault. The
bound is 2 ps on the difference, model slack less flat slack, at every port
and corner, and was fixed before the first comparison.

The model's delay arcs carry no derate, and its setup and hold arcs hold
the block's paths with their derates already in them. The SDC's derates
therefore apply to the model cell as to any other. A trial with the model's
own cell delay derate set to 1.0 (``CHECK_MODEL_DERATE=1.0 make
views-model-check VIEW_CORNERS=SS``) left every input as it was and raised
the model's setup and hold slack at every output by 8.0 to 32.1 ps, the ring
outputs least. That is optimistic by about 5% of each output's path.

2. Results
==========

The table below gives the worst difference of each corner and mode, with
the number of slacks over the bound.

======  ======  =======================================  =========================================  ====  =======
Mode    Corner  Worst setup difference                   Worst hold difference                      Over  Verdict
======  ======  =======================================  =========================================  ====  =======
func    SS      +215.145 ps, ``core_rst_n``              -7.921 ps, ``cache_fill_ready``            9     MISS
func    TT      +157.029 ps, ``core_rst_n``              -5.956 ps, ``cache_fill_ready``            9     MISS
func    FF      +123.514 ps, ``core_rst_n``              -3.809 ps, ``cache_fill_ready``            9     MISS
shift   all     not run                                  not run                                    n/a   n/a
======  ======  =======================================  =========================================  ====  =======

The check reported (``build/views_check``):

.. code-block:: text

   model  func SS  MISS  1280 ports, 2554 slacks compared, 6 untimed in both runs,
          worst setup +215.145 ps at core_rst_n (882.826 flat, 1097.971 model),
          worst hold -7.921 ps at cache_fill_ready (76.612 flat, 68.691 model),
          9 over 2.0 ps, 0 faults (197 + 11 s)
   model  func TT  MISS  ... worst setup +157.029 ps at core_rst_n (899.217 flat, 1056.245 model),
          worst hold -5.956 ps at cache_fill_ready (47.622 flat, 41.666 model), 9 over 2.0 ps, 0 faults
   model  func FF  MISS  ... worst setup +123.514 ps at core_rst_n (908.147 flat, 1031.662 model),
          worst hold -3.809 ps at cache_fill_ready (33.405 flat, 29.596 model), 9 over 2.0 ps, 0 faults

The table below spreads the 2,554 differences of each corner.

======  ===========  ===========  ===========  =================  =====================
Corner  Within 0.5   Within 1 ps  Within 2 ps  Outputs, largest   Inputs, largest but
        ps                                                        ``core_rst_n``
======  ===========  ===========  ===========  =================  =====================
SS      2,277        2,535        2,545        0.809 ps           8.946 ps
TT      2,402        2,536        2,545        0.731 ps           5.956 ps
FF      2,455        2,538        2,545        0.648 ps           4.697 ps
======  ===========  ===========  ===========  =================  =====================

The table below gives every slack that is over the bound at one corner or
more, in ps, model less flat.

=======================  =====  =======  =======  =======
Port                     Check  SS       TT       FF
=======================  =====  =======  =======  =======
``core_rst_n``           setup  +215.14  +157.03  +123.51
``ring_in_valid``        setup  -8.95    -5.91    -4.70
``ring_in_valid``        hold   -5.63    -3.73    -2.98
``cache_fill_ready``     hold   -7.92    -5.96    -3.81
``mc_write_ready``       setup  -5.12    -3.48    -2.73
``mc_return_data[249]``  setup  -2.41    -2.26    -2.37
``mc_return_data[249]``  hold   +2.25    +2.38    +2.38
``cache_evict_valid``    setup  -1.89    -2.53    -2.81
``cache_evict_valid``    hold   +2.16    +2.20    +2.38
``mc_return_data[183]``  setup  -2.03    -1.69    -1.43
=======================  =====  =======  =======  =======

3. Causes
=========

``core_rst_n`` is bounded by a 937.5 ps ``set_max_delay`` from the port. In
the flat run its worst path ends at ``_077530_/A``, an AND2 whose other
input is ``scan_mode``, held at 0 in this mode. OpenSTA ends the path there
as an internal endpoint (54.7 ps of 937.5 ps, slack +882.8 ps at SS). The
model carries only the register path, which the flat run gives as +1098.151
ps at SS against the model's +1097.971 ps.

The other misses are all inputs. OpenSTA works the port driver's delay out
on the SPEF's RC network in the flat run and on the model pin's lumped
capacitance in the model run. At ``mc_write_ready`` at SS, for example, it
is 26.9 ps against 22.5 ps into the same 12.6 fF. A trial at SS with the ``set_driving_cell`` lines taken out of
both runs' constraints, the condition that the model was written under,
left 5 slacks over the bound: ``core_rst_n`` setup (+206.97 ps),
``ring_in_valid`` setup (-9.21) and hold (-5.15), ``cache_fill_ready`` hold
(-7.67) and ``mc_write_ready`` setup (-3.52). The misses of
``mc_return_data[249]``, ``mc_return_data[183]`` and ``cache_evict_valid``
thus come from the driver. The four that remain lie in the model's arcs as
the router's timer wrote them. At SS, for example, the model's hold arc of
``cache_fill_ready`` is 203.3 ps, where the flat path from the same pins
(clock latency less data delay, plus the library hold time) gives 195.2 ps.
Their cause was not traced further.

Setup misses are pessimistic in the model. The hold misses of
``mc_return_data[249]`` and ``cache_evict_valid`` are optimistic, by up to
2.38 ps at FF, where the flat hold slack is +35.4 and +37.3 ps.

4. Self-test
============

``make views-model-check-selftest`` runs the flat SS session once and the
model four times. It moved the setup arc of ``cache_fill_ready``, the late
clock-to-output arc of ``cache_evict_ready`` and its early arc, each by 10
ps in a copy of the SS model, and fed a copy cut off halfway. Each damage
must make the item miss and move that port's difference by the damage
after the 5% derates (-10, -10.5 and +9.5 ps). The report lines were:

.. code-block:: text

   selftest setup arc of cache_fill_ready 10 ps up caught, difference moved setup -10.000 ps
   selftest late clock to cache_evict_ready 10 ps up caught, difference moved setup -10.500 ps
   selftest early clock to cache_evict_ready 10 ps up caught, difference moved hold +9.500 ps
   model  func SS  MISS  cannot compare: model session ended 1 (.../model_func_SS_truncated.log)
   selftest model cut off halfway                caught
   4 passed, 0 failed

The first runs of the check and its self-test, at commit af52edd, ended
every flat session in a segmentation fault of OpenSTA before its first
line, and each item missed as unable to compare. Commit c79672e builds the
graph with its parasitics before the first query. The self-test at that
commit moved the first ``rising_edge`` arc of the output, which is the
model's early arc (it carries an ``sdf_cond``), and expected setup to move.
Hold moved by +9.500 ps and setup not at all, so that case was not caught,
and the self-test now damages each arc on its own.

5. Not checked
==============

The items below were not compared or are limits of this comparison.

* The shift mode was not compared. The models are written from the
  functional constraints alone, with ``scan_en`` and ``scan_mode`` held at
  0, so a shift run against them would measure the mode, not the model.
* Only the worst setup and hold slack of each port was compared, at one
  driver, one load and the corner's own clock slews, not every arc or
  table entry of the model. Each corner's model was read alone, one session
  a corner.
* The crossing exceptions, which the router leaves out of the model, were
  not compared on their own. They show here only where one sets a port's
  worst slack.
* The models were timed in OpenSTA only, not in the router or a chip with
  two instances, and without crosstalk.
