Run r27: release 2.3 by one make signoff from a clean checkout
===============================================================

What ran
--------

Release 2.3 was built and signed off by one ``make signoff``
(``SIGNOFF_JOBS=8``, layout stages on 12 threads) in a fresh clone of
commit e54424d with an empty build folder, which holds the views that run
r26's build wrote. Nothing was brought forward or run again by hand while it
ran. Beside it, ``.ci/run`` with an empty HOME passed on a clean clone of
commit 9db0fed in 17.5 minutes (at the lowest priority, during the first
half hour of the build). Between 88837f2 (run r26) and e54424d only the
views, the sign-off figures (``runs/signoff.csv``), comments of the clock
trim ECO, the change list's header line and documents changed.

=======================================  =======  =====================================
Part of ``make signoff`` (minutes)       Started  Took
=======================================  =======  =====================================
``make v2`` (synthesis to views)         0        116.0
``signoff run --record`` (8 jobs)        116.0    26.8
Own scripts (three at a time)            116.0    52.5
Port comparison, drop split, power       142.8    29.0 (power by part after the own
                                                  scripts)
=======================================  =======  =====================================

``scripts/release_signoff`` ended RELEASE SIGNOFF PASS after 171.8 minutes.

Build
-----

Run r27's build against run r26's (``cmp``; the GDS with KLayout's layout
comparison):

===================================  =================================================
Stage                                Against run r26
===================================  =================================================
Synthesis (``1_synth.v``)            equal (MD5 ac558ace)
Tree, first routing (``4_cts.odb``,  equal databases (MD5 750de78c and 9c90e995);
``5_2_route.odb``)                   ``3_place.odb`` differs in bytes
Flow's final and the trim stage      equal DEF and netlist (the SPEF differs in its
                                     date line only)
GDS of the trimmed database          equal in content (the files differ in their
                                     time stamps)
Views                                all eight files equal to the committed ones
===================================  =================================================

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 2 s
   SIGNOFF PASS ddr5_einj-v2.3: 31 passed; not applicable: antenna, levels, record

``signoff run --record`` left ``runs/signoff.csv`` as committed: every
figure equals run r26's (setup +12.0 ps, hold +4.1 ps, 84.84 mW at full
load with 32.34 mW of standard cells, 65,270 synthesized cells, 544,169 um
of wire).

Own scripts and post steps
--------------------------

Every own script ended and passed within 52.5 minutes, with its bad input
caught: floorplan check (utilization UNMET), cell, clock and path reports,
port arcs, view check at SS, TT and FF (17.1 minutes), abstract check, LEF
comparison with release 2.2 (moved pin caught), four-state RTL and netlist
(lost reset and wrong AHB responses caught), gating check (late enables
caught), scan shift of the 16 chains, idle power (3.9%, 1.227 against
31.601 mW; doctored input caught) and the bad inputs of every layout check
(33.6 minutes, every check failed on its bad copy). The cell and clock
reports print the same lines as run r26's, and the port arcs the same
figures. After the sign-off run the port comparison passed (shifted input
caught), the drop split gave 1.866% on VDD and 1.499% on VSS (within 0.5
and 0.7 uV of sign-off at every terminal; crossed input caught), and the
power by part gave 32.318 mW against sign-off's 32.342 mW of standard cells
(-0.08%, idle dump caught).

.. code-block:: text

    116.0 min  release 2.3 built
    142.8 min  release 2.3: SIGNOFF PASS ddr5_einj-v2.3: 31 passed; not applicable: antenna, levels, record
    168.5 min  release 2.3: own scripts passed
    171.8 min  release 2.3: port comparison, drop split and power parts passed
    171.8 min  end
   RELEASE SIGNOFF PASS

Not run or open
---------------

- The dfi_clk insertion, 345.2 ps at SS, meets the specification's 350 ps
  and misses the 340 ps release goal.
- The netlist fills 57.9% of the frozen core against the starting
  utilization's 54% +- 3 (floorplan check UNMET).
