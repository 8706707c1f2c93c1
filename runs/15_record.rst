Run 15: scan_en held low throughout the flow
============================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 7be7eb4, with an empty HOME, at 8 threads. Commit 7be7eb4 held
scan_en low in the flow's functional constraints from synthesis on (it had
been left free since run 03), to keep the setup repair off the scan_en paths
that loaded scan_en's port buffer in run 14. The views under ``views/`` were
still run 14's.

.. code-block:: none

   FAIL  rebuilt      0 of 6 items passed, 1 s
   FAIL  electrical   7 of 13 items passed, 169 s
           fail slew/func/SS: 4371 pins over; worst u_adc_in/port_data[1]$_SDFF_PP0_/SE 91.18 ns (at most 0.32), u_adc_in/port_data[3]$_SDFF_PP0_/SE 91.18 ns (at most 0.32)
           fail slew/func/FF: 4371 pins over; worst u_adc_in/port_data[1]$_SDFF_PP0_/SE 86.82 ns (at most 0.32), ...
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL qsmp (not signed off): 26 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Diagnosis
---------

In the final netlist all 4,370 scan enables and the two clock-gate test
enables hang on the port net ``scan_en`` itself (``.SE(scan_en)``), with no
port buffer and no tree; in run 14 the port buffer ``input743`` fed a
repair tree of 4,372 loads. The global placement stage's ``buffer_ports``
skips an input under case analysis, and ``repair_design`` does not repair a
net that a port drives. Sign-off times slew on that net in both modes, so
every scan enable fails.

The change had been tried before the run on run 14's ``3_3_place_gp``
database: ``repair_design`` built the same tree under either setting. That
test was wrong, because ``3_3_place_gp`` already carried the port buffer
that ``buffer_ports`` had inserted with scan_en free, and ``repair_design``
buffers the buffer's output net either way.

The rest of the run was as intended. The clock tree stage's setup repair
found no violation (run 14: 266 endpoints, mostly scan_en paths, and about
20 minutes), and the global route stage's found none either (run 14: 302).
Setup at SS ended at +137.9 ps (func) and +712.1 ps (shift), and the
placed count at 50,292.

Hold at FF ended at +18.6 ps in both modes, under the flow's 20 ps, at one
endpoint, ``u_hist/lanes[1].sides[0].bank/regfile/waddr_in[0]``: the
repair ahead of detailed routing had read that path at 26 ps or more on
global-route estimates. The next endpoint reads +20.5 ps. The flow's hold
report:

.. code-block:: none

   func   SS  hold    43.8 ps (margin 20) kept   setup   137.9 ps pass
   func   TT  hold    34.4 ps (margin 20) kept   setup   334.2 ps pass
   func   FF  hold    18.6 ps (margin 20) under margin   setup   371.6 ps pass
   shift  SS  hold    43.8 ps (margin 20) kept   setup   712.1 ps pass
   shift  TT  hold    34.4 ps (margin 20) kept   setup   788.8 ps pass
   shift  FF  hold    18.6 ps (margin 20) under margin   setup   832.2 ps pass

Fixes that followed (commits 943a29b and 7de64e0)
--------------------------------------------------

- scan_en is free again up to placement, so that its port buffer and tree
  are built as in run 14, and is held low from the clock tree on
  (``set_case_analysis`` in ``cts_post.tcl`` after the constraints are read
  again; the stage's SDC carries it to global routing). The placement is
  then run 14's, and the setup repair after it leaves the scan_en paths
  alone, as in this run.
- A new stage, ``make -C flow route_eco``, runs after the detailed route:
  for each mode at FF alone, with that mode's SDC and the final stage's
  extraction, it repairs hold under 21 ps (the flow's 20 ps and 1 ps for
  the metal fill that the final stage adds). With nothing under 21 ps it
  writes the database back unchanged.

The stage was first written to insert repair cells and route their nets
again (commit 943a29b). On a copy of this run's routed database it read the
same worst hold as the final report (18.6 ps at FF in functional mode,
setup 371.5 ps) and inserted two HB1xp67 cells, on the endpoints at 18.6 and
20.5 ps, but the detailed route that followed did not keep the existing
wires: it took the whole block's 489,962 guides and stood at 518,608
violations at 30% of its first pass and 1,150,143 at 80%, after 17 minutes
at 6 threads, and was stopped.

Commit 7de64e0 repairs by threshold voltage instead. The ASAP7 flavours of a
cell share its footprint and pins, so a swap to RVT delays the path and
changes no wire. For each endpoint under the margin, the cell swapped is
the one nearest the path's start that is not RVT yet and whose output keeps
400 ps of setup slack at FF. On the same copy of this run's routed
database:

.. code-block:: none

   [INFO FLW-0960] func FF before: hold 18.6 ps, setup 371.5 ps
   [INFO FLW-0962] func FF: swapped u_hist/lanes[1].stage_row[0]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   [INFO FLW-0962] func FF: swapped u_xfer/quad_data[12]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   [INFO FLW-0963] func FF: 2 cells swapped to RVT
   [INFO FLW-0960] func FF after: hold 21.1 ps, setup 371.5 ps
   [INFO FLW-0960] shift FF before: hold 21.1 ps, setup 830.4 ps
   [INFO FLW-0961] shift FF: no endpoint under 21 ps, database unchanged

The stage took 3 minutes. This copy was not taken through the final stage
or sign-off.

What was not run
----------------

- The project's own scripts passed 8 of 8 on this layout (they do not
  judge the scan enable's transition). The run took 2 h 52 min.
- No views or figures of this run were committed, since its layout fails.
