Release 1.3 spare cells
=======================

Trial builds of the release 1.3 layout with spare-cell clusters and metal
revision cells (plan, section Spare cells and metal changes), in a build
folder of their own, ``THREADS=8`` unless named, on the commits 0a4c7b1 to
a45ba93. They decided the cluster count, the keep-out around the macros and
the second pass of the channel's ECO. Figures are from the flow's own
reports (``reports/final.txt``, stage logs), not from sign-off.

Cluster count
-------------

``flow/scripts/spares.tcl`` on the globally placed channel (10 um bins,
reach 135 um):

::

   Spare clusters: 6028 bins with cells, 6314 candidate centres, reach 135 um
   Spare clusters: greedy start 45, 43 after refinement
   Spare clusters: lattice 0.25 0.25 start 35, 34 after refinement

The greedy cover alone needed 41 to 45 clusters; a lattice of squares in
``u = x + y``, ``v = x - y`` with refinement needed 34, and 33 once the
clusters kept 20 um from the macros (below). With 20 um bins an earlier
run needed 44 (reach 125 um). With 13 cells a cluster (three of them
ties), 33 clusters are 429 cells a channel.

At the top, covering only the bins that held cells at global placement
left the clock trunk's and port buffers, which come later, up to 950 um
from a cluster (targets check on the trial's placed top). Covering every
bin of free rows needed 31 clusters with the greedy and lattice starts:

::

   Spare clusters: 7500 bins with cells, 4848 candidate centres, reach 235 um; 203 cells off the rows left out
   Spare clusters: greedy start 34, 31 after refinement
   Spare clusters: lattice 0 0.75 start 35, 33 after refinement

The top's strips form a ring, so a third start orders the points by their
angle about the die's centre and picks, from the first point not yet
covered, the candidate with the longest unbroken run onwards. On the same
database (stage 9 run by hand on the trial's ``8_stitch.odb``) it needed 23:

::

   Spare clusters: ring start 23, 23 after refinement
   Spare clusters: 23, every bin with cells within 234.5 um of a centre

The whole then comes to about 4 x (21,443) + 5,088 + 23 x 13 + 8 = 91,171
cells against the 91,300 that the targets check holds (10% over the
estimate of 83,000), an estimate from the trial channel and release 1.2's
top; the clean build gives the count.

The detailed router's crash and the macro keep-out
--------------------------------------------------

With the first spare placement, the channel's ECO stage stopped in the
detailed router's third iteration, twice in a row, and again when started
afresh on the wires of the second iteration:

::

   [INFO DRT-0195] Start 3rd guides tiles iteration.
       Completing 20% with 56 violations.
   Error: eco.tcl, 169 vector<bool>::_M_fill_insert
   120.02 s elapsed, 15840952 KB peak

The 56 shorts, read from a run stopped after the second iteration
(``-droute_end_iter 2``), sat around the banks' pin edge (x 290 to 620 um,
y 180 to 240 um) and in the band between tables A and B, where clusters had
been placed at y 230.6 um, right below the banks' 5 um pin halo, where the
SRAM pins' wires leave and the ECO puts its SRAM pin buffers. Routing the
whole channel again from a fresh global route left 50 shorts after 64
iterations, and the router keeps its last iteration limit between calls
(the second call stopped at iteration 2 until ``-droute_end_iter 64`` was
given). With every cluster 20 um clear of all macro edges beyond the
halos, the stock ECO route finished with no violation (694 s), and that
workaround was dropped.

Hold after the ECO, and the second pass
---------------------------------------

With the clusters in place, the ECO's clock leaf step moved seven registers
of the gated register-file clock to a ``sg13g2_buf_8``; the repair judged
that new net on estimated wires, and on extracted wires it carried 0.26 pF
and brought its registers' clock 0.3 ns later than their neighbours'. The
channel's final report read hold -0.238 ns (slow) and -0.147 ns (fast), on
``u_interp.table_a_addr[5]`` into ``u_regs.base_a[18]/SCD``. A second ECO
pass on the first pass's extracted wires (``12_eco2``) repaired it:

::

   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   cells 21443
   setup slow worst slack 0.098 ns, TNS 0.000 ns
   hold slow worst slack 0.223 ns, TNS 0.000 ns
   setup fast worst slack 2.887 ns, TNS 0.000 ns
   hold fast worst slack 0.063 ns, TNS 0.000 ns

That pass also ran the design repair, which split one net for a load within
its 20% margin; the new net ran on Metal3 (partial area ratio 579 against
200) and three rounds of diodes did not clear it, so the trial's channel
kept one antenna violation (``net7156``, into ``output6336/A``). The second
pass now repairs timing only (a45ba93), and the trial channel then read
setup +0.114 ns, hold +0.226 ns (slow) and +0.061 ns (fast), no antenna
violation.

Sign-off of the rehearsal on that trial base (below) then failed
``clocks`` on the base itself: ``u_regs.base_a[18]`` at 228.6 ps of clock
slew at the typical corner against 150 ps, one of the seven registers on
the first pass's leaf buffer. A second pass that moved the pins over the
limit again put the same seven registers on one new buffer at the same
centroid. The registers lie some 200 um apart, so the clock leaf step now
splits each group into clusters within 40 um, each with a buffer of its own
(f9a7752); the clean build shows the result.

The top's first trial past placement stopped in the tree's repair stage:

::

   [WARNING DPL-0005] Overlap check failed (1).
    output529 (sg13g2_buf_4) overlaps output526 (sg13g2_buf_8)
   [ERROR DPL-0033] detailed placement checks failed.

The output buffers are locked at their pins one site apart, the spare
clusters in the strips leave them less room, and the repair sized
``output526`` up into its locked neighbour. From the top's tree stage on,
the output buffers are placed, not locked (e2d1c6c), and the trial top
passed that stage.

Setup
-----

The channel's setup slack fell from +1.053 ns (release 1.2) to about
+0.1 ns in these trials. The worst path runs from
``u_reorder.carry_b_queue[1]`` through a chain of twelve ``sg13g2_buf_1``
that the placement's design repair built for a fanout of about 90, into
``u_reorder.entry[8][4]``. It meets the period; the clean build's sign-off
gives the figure.

Supplies and scan
-----------------

``global_connect`` passes over ``dont_touch`` cells, so in the first trial
the spare and revision cells' 900 supply pins were on no net (ODB-0383 in
the route and ECO logs). The placement now joins them itself, lifting the
flag for the moment, since a ``dont_touch`` cell takes no new connection
(ODB-0369). The floorplan check counted the 66 spare flops as scan flops
off the chains; it now counts them apart (CI on 0a4c7b1: "every scan flop
on a chain (1831 of 1831; 66 spare flops outside the chains)").
