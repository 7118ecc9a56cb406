Run 17: static IR drop of the memory test groups on release 1.1's layout
=========================================================================

Release 2.0 tests the macros in four groups, one after the other
(specification, section Memory self-test), on the macro places and power grid
of release 1.1. ``make ir-groups`` was run on the final databases of the
release 1.2 build of release 1.1 (``eco/6_final.odb`` with its
``6_final.spef``, base and narrow), to check each group's static drop against
the specification's 3% per rail and its power against the sustained
workload's before the test logic exists.

Method
------

``scripts/ir_groups.tcl`` runs on the router, because OpenROAD cannot read the
router's databases (schema 0.139 against 0.129). It reads the typical Liberty
(1.2 V, 25 C) of the cells and macros, the slow Liberty for the constraints'
driving cells, the final SDC and SPEF, and the idle activity file of ``make
idle-ratio`` (no window open). The grid is fed at the feed points of the
revision's sign-off configuration on TopMetal1, with the kit's layer
resistances, since the database holds Metal1 at 1.367 ohm per square and
TopVia2 at 0.22 ohm against the kit's 0.135 and 2.2.

Activity of the test, set with ``set_power_activity`` on each group's macros:

===========================  ========================================================
Pin                          Activity per ``clk`` cycle, duty
===========================  ========================================================
clock pins                   the clock's, every macro, with the three macro clock
                             gates and the 4,492 clock pins below them held open
one-port ``A_MEN``           0, duty 1 (0.25 for the 64-word context macros)
one-port ``A_WEN``           0.8, duty 0.5
one-port ``A_REN``           0, duty 1
fold buffer ``A_MEN``        0.8, duty 0.5 (reads on port A, ``A_REN`` duty 1)
fold buffer ``B_MEN``        0.8, duty 0.5 (writes on port B, ``B_WEN`` duty 1)
address bit n                0.6 / 2^n, duty 0.5
write data                   0.5, duty 0.5
idle macros                  enables and data still, duty 0
===========================  ========================================================

March C- takes 5 reads and 5 writes a word, so each macro is accessed in
every cycle with the enables as above. The macros' Liberty gives the BIST
clock the same access energies as the functional clock, and release 1.1 ties
the BIST pins, so the accesses are set on the functional pins. The Liberty's
access conditions take the enables as independent, so a one-port macro's read
enable is held high, which charges every write at the write-and-read energy
(55.1 pJ against 48.4 pJ for the 256x48 macro). The one-port figures are
therefore high by up to about 8%.

Results
-------

Power at the typical corner, with the sustained workload's figures of the
whole sign-off runs of run 15 (release 1.1 layouts) beside them::

   ir_groups: idle standard cells 4.609 mW, macros 0.003 mW
   ir_groups: group 0 power 58.532 mW, macros 31.510 mW, the group's macros 31.508 mW, standard cells 27.022 mW
   ir_groups: group 3 macro u_results.u_ram.u_macro 11.056 mW (internal 11.056 mW, switching 0.000 mW)

==============  ==============  ==============  ==============  ==============
Configuration   Total, base     Macros, base    Total, narrow   Macros, narrow
==============  ==============  ==============  ==============  ==============
group 0         58.5 mW         31.5 mW         58.1 mW         31.5 mW
group 1         58.5 mW         31.5 mW         58.1 mW         31.5 mW
group 2         48.2 mW         21.2 mW         47.8 mW         21.2 mW
group 3         54.6 mW         27.5 mW         54.1 mW         27.5 mW
workload        116.9 mW        30.5 mW         117.4 mW        30.5 mW
==============  ==============  ==============  ==============  ==============

The fold buffers take 5.25 mW each, a CIR macro 8.24 mW, the results macro
11.06 mW and a context macro 2.36 mW. Every group draws at most half the
workload's total. The fold groups' macro power (31.5 mW) is 1.0 mW above the
macro power of the whole workload, because all six macros of one set are
accessed in every cycle. The standard cells take 27.0 mW in the base against
4.6 mW idle, as the three gates that feed the fold buffers, the CIR store
and the results ring stay open with every register below them.

Worst static drop, in mV and % of 1.2 V, with the drop at the group's own
macros in brackets:

==========  ======================  ======================  ======================  ======================
Group       Base VDD                Base VSS                Narrow VDD              Narrow VSS
==========  ======================  ======================  ======================  ======================
0           1.418, 0.118% (0.317)   1.294, 0.108% (0.365)   1.772, 0.148% (0.317)   1.180, 0.098% (0.365)
1           1.430, 0.119% (0.407)   1.279, 0.107% (0.361)   1.772, 0.148% (0.407)   1.175, 0.098% (0.361)
2           1.418, 0.118% (0.846)   1.278, 0.106% (0.728)   1.772, 0.148% (0.846)   1.174, 0.098% (0.728)
3           1.418, 0.118% (0.859)   1.278, 0.106% (0.599)   1.772, 0.148% (0.859)   1.174, 0.098% (0.600)
workload    2.407, 0.20%            1.55, 0.13%             3.095, 0.26%            1.85, 0.15%
==========  ======================  ======================  ======================  ======================

The workload's figures are sign-off's ``ir`` check. Every group stays under
the limit by a factor of 20 or more, and under the workload's drop. The worst
point lies among the standard cells in every group, so it hardly moves from
group to group. The drop at the group's macros is worst for the CIR groups.

``make ir-groups-bad`` failed as expected on each bad input: a limit of 0.05%
(``FAIL: group 0 VDD drops 0.118%, above 0.05%``), a workload of 20 mW
(``FAIL: group 3 draws 54.553 mW, above the workload's 20.000 mW``), a feed
point with a comma left out and a missing activity file.

Not measured
------------

* The test logic (controller, command pipeline, collars and fail flops) is not
  in release 1.1's layout, so neither its power nor the capture registers'
  compare logic is counted.
* The capture registers' data and everything outside the three open gates'
  trees keep the idle activity.
* The analysis method was not checked against sign-off's on the same
  activity, so the groups and the workload are compared across two tools'
  power figures.
