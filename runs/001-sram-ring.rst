==========================================
001  SRAM rings on met4 and met5
==========================================

The first power grid put a ring of met5 (horizontal sides) and met4
(vertical sides) around each SRAM, as the floorplan describes, with the
core grid of met1 rails, met4 columns and met5 rows around it. The grid
check failed on both supply nets.

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VPWR: 12 part(s) with 0 cell and 6 block pins.
     The largest: (10.120, 115.560) - (693.220, 532.100) um, ... (first u_capture.u_capture_buffer0.u_macro/vccd1)
   [WARNING PSM-0039] Unconnected instance u_capture.u_capture_buffer0.u_macro/vccd1 at location (351.670um, 323.830um).
   [ERROR PSM-0069] Check connectivity failed on VPWR.

Each macro grid that holds a met5 shape keeps the core grid off its whole
area, rings included, on every layer. The core met4 columns and met5 rows
therefore stopped short of the ring, and the ring and the macro formed an
island. A variant with met5 rows across the macro joined the macro to its
ring but left the same island.

The ring was moved to met4 on all four sides. The macro grid then holds no
met5, so the core met5 rows run across the ring and the macro, and the
macro grid's met4 to met5 vias join them to both. The met4 columns reach
the ring only through the met5 rows.

============  ======================  =====================
Net           Ring on met4 and met5   Ring on met4
============  ======================  =====================
VPWR          12 parts, failed        connected
VGND          12 parts, failed        connected
============  ======================  =====================

The horizontal ring sides lie on met4 below the macros' port 0 pins on the
south edge, so those pins are reached by a via from met3 inside the 2 um
gap. Whether the router does so cleanly is not yet checked, because the
flow stops at placement.
