==================================
S7: First Slice Global Route
==================================

S7 continued from the clock tree of S6 into global routing on M1 to M6. The
session ended during the hold repair after global routing, so detailed
routing did not run.

Results
=======

Global routing had no overflow after 9 extra iterations. The final
congestion report reads::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        342801   102695     29.96%    0
    M3        480873   180903     37.62%    0
    M4        368940    92929     25.19%    0
    M5        414325    60519     14.61%    0
    M6        323509    44668     13.81%    0
    Total    1930448   481714     24.95%    0

with 339,367 um of wire. Timing with global-route parasitics was far worse
than after the tree step (setup +1.4 ps, hold +5.0 ps in S6). Setup repair
found 977 violating endpoints and ended at WNS -181 ps::

    0* | ... | -231.014 | ... | 977 | u_reply_out/rep_data\[210\]$_DFF_P_/D
 final | ... | -181.015 | ... | 977 | u_reply_out/beat\[4\]$_SDFFE_PP0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair then found 1,892 endpoints, the worst at the inputs of bank 1::

    0 | 0 | 0 | 0 | +0.0% | -252.154 | -125891.742 | u_bank1/u_ram/wd_in[55]

Diagnosis so far
================

Every setup path in the list starts at the ``rep_grant`` input: the output
register, the beat counter, the packet mask, ``close_entry`` and the table's
valid bits. The port keeps 375 ps inside the slice, and with routed wires the
grant cannot reach about 60 flops spread over the north half of the slice
through 3 to 6 gate levels in that time. Two fixes are open, and each changes
the plan, so it needs a review first: register ``rep_grant`` at the slice pin
(the uncontended latency becomes 12 edges, the limit), or give the grant port
a larger share of the period inside the slice, since on the top's side it
comes straight from a register.

The hold misses at the bank inputs point at the bank clock. After the tree
the bank clock pins arrived within 20 ps of the register mean with placement
parasitics; with global-route parasitics the banks' inputs now miss hold by up
to 252 ps, so the bank clock pins arrive late against their launching flops.
The closing notes of the sign-off tool describe the same effect (the tree
builder puts macros on a tree of their own); the next run takes the bank clock
pins off the tree before it is built and hangs them on the register tree
after, and reads the bank clock latency at global route before repairing.
