First clock trees and global route
==================================

These runs go past the placement that the floorplan was judged on, to see
early what the clock tree and routing stages meet. Neither level was
detailed-routed.

Slice
-----

Run ``base`` of ``acl_slice`` continued with the stock tree, the project's
``flow/post_cts.tcl`` (constraints read again with the tree built, repair,
legalization) and global route, on 4 cores. The repair after the tree
inserted 296 hold buffers for 126 endpoints and fixed 2 setup endpoints.
Global route finished without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              164721         63719           38.68%             0 /  0 /  0
   M3              221074         66123           29.91%             0 /  0 /  0
   M4              169908         31697           18.66%             0 /  0 /  0
   M5              182755         11580            6.34%             0 /  0 /  0
   M6              133896         25450           19.01%             0 /  0 /  0
   Total           872354        198569           22.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 148437 um

The repair after global route ended at +7.3 ps of setup slack (worst
endpoint ``u_lookup/rsp_data[23]``), read on global-route parasitics at the
slow corner.

Top
---

Run ``timing6`` of ``kantele_acl`` was started through the same stages on 8
cores and stopped in the repair after the tree, since it did not converge:

.. code-block:: text

   [INFO RSZ-0094] Found 4761 endpoints with setup violations.
          0* | ... | -10367.893 | -6738867.0 | -4456904.0 |   4761 | gen_slice\[2\].u_clk_gate/u_icg/ENA
        250* | ... | -10191.447 | -6735398.0 | -4439181.5 |   4761 | gen_slice\[2\].u_clk_gate/u_icg/ENA

A miss of about one ``tck`` period at the enable of a slice clock gate points
to the constraints as read after the tree, not to the logic. Placed, the same
database had -46.2 ps. The cause was not found in this run, and no
``4_cts.odb`` was written. It is the first item for the clock tree of the
top.
