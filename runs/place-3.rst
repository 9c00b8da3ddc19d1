place-3: placement without the routability mode
===============================================

The RTL of commit 981976f (the column former and the SINR unit's mantissa
shift each split into two stages; 223,200 cells at synthesis) was placed
twice from one floorplan: once with the routability and timing modes, as in
place-2, and once with the timing mode alone (GPL_ROUTABILITY_DRIVEN = 0).
The second was then routed globally by flow/congestion.tcl.

.. code-block:: text

   with routability mode   global_placement 2,543 s   worst slack -2,143.4 ps   tns -448.8 ns
   timing mode alone       global_placement 1,560 s   worst slack   -463.4 ps   tns  -20.8 ns

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      1926676    606605   31.48%      0
   M3      2615380   1107381   42.34%      0
   M4      2007920    196740    9.80%      0
   M5      2089798    379923   18.18%      0
   M6      1469607     19789    1.35%      0
   M7      1484420     68831    4.64%      0
   Total  11593801   2379269   20.52%      0

   Broadcast bus
     bits 393, nets with repeaters 1765
     guide length 80370 um
     fullest routing cell under the bus 97.2%, nets through a cell over 100% 0

   Pin access
     stdCellPinCnt 847271   stdCellPinNoAp 0   macroGenAp 1752   macroNoAp 0

The placement without the routability mode routed globally with no overflow
on any layer, every standard-cell and macro pin had an access point, and no
net of the broadcast bus passed through a full routing cell. The heat map
shows vertical bands of higher use in line with the SRAM columns, where the
SRAM pins on their long edges meet the middle band, and the middle band under
the bus at 59% mean use. The routability mode therefore costs time and gains
nothing here; the flow now places with the timing mode alone. Why that mode's
run came out 2 ns worse was not traced.

The worst paths were those of place-2 (the ingress first flag, -463 ps, and
``scan_out``, -253 ps); again no lane path missed, so a deeper pipelining of
the lane that was tried alongside (30% more lane flops) was not taken.
