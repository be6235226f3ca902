slice-route-02: the slice again, with delay cells for hold
==========================================================

The slice of revision A laid out again from its netlist of RTL freeze
(unchanged, byte for byte) through ``make slice-views-final`` at commit
5307c99, six threads. The only change to the layout's recipe is that hold
repair may use the kit's delay cells HB1xp67 to HB4xp67, which the
platform's bar on weak (xp) cells had kept out. Hold repair had filled the
slice with BUFx2 cells of 13 ps each: 5,244 of them in slice-route-01, 973 on
scan inputs, 507 on SRAM write data, 1,068 behind slice inputs. One HB4xp67
gives about 34 ps at the fast corner in 0.10 um2.

::

    [INFO RSZ-0032] Inserted 2130 hold buffers.       (tree stage, was 4981)
    [INFO RSZ-0032] Inserted 259 hold buffers.        (route stage)
    extracted, slow setup: worst slack 25.4 ps, total negative slack 0.0 ps
    extracted, fast hold: worst slack 4.0 ps, total negative slack 0.0 ps
    area: 24879 cells of 3350.6 um2, utilization 54.37%

============================== ================ ================
figure                         slice-route-01   slice-route-02
============================== ================ ================
hold cells                     5,244 BUFx2      2,389 HB4xp67, 1 BUFx2
cells after the tree stage     27,471           24,620
utilization after the tree     55.09%           54.21%
routed cells                   27,733           24,879
routed utilization             55.20%           54.37%
setup slack, SS (extracted)    +24.8 ps         +25.4 ps
hold slack, FF (extracted)     -5.8 ps          +4.0 ps
detailed route violations      0                0
route stage                    about 60 min     60 min
============================== ================ ================

The slice's abstract is unchanged, byte for byte, and its views' clock
insertion moved by under 1 ps. The minimum input delay stays at 0 ps, as
the specification's section on slice port budgets derives: four input groups
of the routed top arrive up to 34 ps ahead of the slice's registers.

Revision B's slice adds about two points from placement to routing on this
basis (52.34% placed to 54.37% routed here), which would put it near 56.4%
against its limit of 56%; it is laid out in its own run.
