Forward select per field
========================

The worst setup path of the recorded sign-off run (sources 5c529ec) was the lane's accumulate loop. The
registered forward select ``take_write`` drove all 64 operand bits, and the resizer gave it an inverter and
one BUFx3 at fanout 29, so the select alone took about 400 ps of the 943 ps cycle:

.. code-block:: text

   Startpoint: g_lane[3].u_lane.take_write$_DFF_P_
   Endpoint: g_lane[3].u_lane.accumulate_data[29]$_DFFE_PP_
   fanout   cap   slew   delay    time
       11  14.2  142.0   125.5   461.6 v g_lane[3].u_lane.take_write$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       15  17.0  136.5    93.1   554.7 ^ _39027_/Y (INVx2_ASAP7_75t_L)
       29  31.1  139.8    83.1   637.8 ^ place2449/Y (BUFx3_ASAP7_75t_L)
        3   4.2  105.5    96.6   734.4 v _39338_/Y (AOI221x1_ASAP7_75t_L)
   ...
                                 42.8   slack (MET)

Fix
---

``lta_lane`` registers the four select flops once per field (real, imaginary, count), so each copy drives
24 or 16 operand bits and can be placed beside them. The copies have one input, so the synthesis script
marks them ``keep`` before the first ``opt_merge``, and ``synth_select_copies.txt`` counts 60 of them at
five lanes. The lane proof, the lane unit test, the testbench, the mutants and coverage were run again on
the new RTL and pass.

Result
------

On the intermediate run the worst path is still in the loop, now from a copy of the select:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.take_accumulate[0]$_DFF_P_
   Endpoint: g_lane[0].u_lane.accumulate_data[56]$_DFFE_PP_
   fanout   cap   slew   delay    time
        6   4.4   57.9    87.3   440.4 v g_lane[0].u_lane.take_accumulate[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        9   8.5  111.0    67.1   507.4 ^ _42696_/Y (INVx1_ASAP7_75t_L)
       12  12.0   79.5    66.6   574.1 ^ place2287/Y (BUFx2_ASAP7_75t_L)
        3   3.7   93.3    54.4   628.5 v _42769_/Y (AOI221x1_ASAP7_75t_L)
   ...
       17  13.2  174.7   103.7  1089.0 ^ _42820_/Y (NAND2x1_ASAP7_75t_L)
   ...
                                 27.7   slack (MET)

=====================================  ====================  ==================  ==================
figure (SS, extracted)                 recorded run 5c529ec  intermediate run    final run
=====================================  ====================  ==================  ==================
select clock to operand select (ps)    398                   275                 301
operand select to register D (ps)      411                   532                 500
worst loop path slack (ps)             +42.8                 +27.7               +32.6
block setup WNS (ps)                   +42.8                 +27.7               +26.9
=====================================  ====================  ==================  ==================

On the final run (runs record "Final sign-off run") the worst loop path is
``g_lane[2].u_lane.take_accumulate[1]`` to ``accumulate_data[34]`` at +32.6 ps, and the block's worst path
has moved to the normalizer's divider (``u_normalizer.divide_im[515]`` to ``divide_im[461]``, +26.9 ps).

The select part of the path is about 100 to 120 ps shorter than on the recorded run. The adder and
saturation part is about 90 to 120 ps longer, because the new synthesis mapped the 24-bit add and its
saturation differently, and the saturation select now drives 17 to 22 loads from one small gate (AND3x1
at fanout 22 and 124 ps on the final run). Setup repair after placement works only to the stage margins,
and the path met them, so it was not resized further. The saturation select is the next part of the loop
to split if the clock is raised.
