===============================
T1: First Floorplan of the Top
===============================

The top was synthesized with the slices as black boxes and placed on its
620 x 340 um outline, with the slices at their planned places in R0 and their
placed abstract (LEF and one Liberty a corner, written from S2 with ideal
clocks). The top's own logic came to 18,063 cells after synthesis and 21,962
after placement, against the planned 16,000; ``u_reply_merge`` holds 14,247.

Cause and fix
=============

Before any repair, setup at SS read WNS -198.7 ps and TNS -2,827 ps in
``func`` and ``func_off``. The floorplan stage alone read -20.7 ps. Three
causes were found on the paths:

* Request bus to the slices (-199 ps). The path runs from the core copy of
  ``chip_id`` through the chip compare (XOR2, AND4), the slice select (AND5,
  AOI211) and a 13-way broadcast to ``u_slice4/req_data``, arriving at
  1,325 ps against 1,127 ps. No placement meets it. The chip compare and the
  slice decode move into the port skid register, so the path starts from a
  registered one-hot target.
* Clamp enable (-198 ps). The single ``iso_n`` register drives 2,232 clamp
  gates. It becomes one register a slice.
* ``rep_valid`` output (-84 ps). The register stands far from its pin. This is
  for pin-side placement of the output FIFO head.

Not run: timing repair, the top's scan swap and stitching, the clock tree and
the IR drop. The power grid script builds the M8 and M9 mesh and the M7 straps
onto the slices' M6 pins, but not yet the top's own M6 straps (pdngen stopped
with PDN-0179 in the channels), and every rail's straps cover the whole die
rather than their own domain. The excerpt is ``rns_top_floorplan.txt`` and the
pictures ``rns_top_floorplan.png`` and ``rns_top_place.png``.
