===================================================
Run 11: both releases from clean checkouts
===================================================

Release 1.1 (commit eafaa7a) was cloned beside the project's folder with no build
folder, and ``make eco-signoff`` ran there once: the synthesis and layout of release 1.0, the
patched copy and its synthesis, the change on the routed database, the views, the sign-off command
with ``signoff/cfm_eco.toml``, and the project's own checks on the changed layout. It took 3,922 s
with six jobs for the sign-off command.

.. code-block:: text

   == make signoff: results
   build: synth             pass
   build: final             pass
   build: eco-synth         pass
   build: eco-layout        pass
   build: eco-handoff       pass
   signoff run              pass
   scan shift simulation    pass
   reset simulation         pass
   scan and reset selftest  pass
   floorplan of final DEF   pass
   supply taps on abstract  pass
   ports of hand-off views  pass
   parasitics, slow corner  pass
   parasitics, typ corner   pass
   parasitics, fast corner  pass
   timing of hand-off views pass
   make signoff: every step passed

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS cfm_eco: 31 passed; not applicable: rebuilt, levels, faults

The change rebuilt the layout of run 10 exactly: its final DEF equals run 10's byte for byte, and
every figure that the record check compares lies within its bar. The scan shift simulation flushed
all 8 chains of the changed netlist (6,123 bits checked, none wrong or unknown), the reset
simulation saw no unknown control output, and the timing of the hand-off views gave the table of
run 10 to the picosecond.

Release 1.0 still signs off. An earlier clone, at commit 6c4ab69, which holds every change to the
Makefile and the rules that ``make signoff`` uses, ran ``make signoff`` from an empty build folder.
Every step passed, the hand-off timing among them, and the verdict was
``SIGNOFF PASS cfm: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with lock and
record passing. That clone also rebuilt release 1.0's layout with the same final DEF as run 9, and
the change's DEF the same as run 10. Its own ``make eco-signoff``, on the bench patch that came
before the alias case moved into the frames run, was stopped in the sign-off command once run 10
had been started, after its scan shift, reset, floorplan and view checks had passed on the changed
layout.

Continuous integration (``.ci/run``) passed on a clean clone of 6822759 with an empty home folder:
7 steps passed and none failed in 980 s, among them the lock, design and bench checks of release 1.1
on the patched copy (191 s).
