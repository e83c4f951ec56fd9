Repeatability of the flow
=========================

Release run R7 built commit 8c76b0f with ``make signoff THREADS=8 CLOCK_THREADS=6`` from a clean
clone. A later clean build of commit fbc7801, whose flow files equal those of 8c76b0f, was made in a
clone at another path with the same thread counts. Its results agree with R7 within 0.03 ns but not
exactly:

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - fbc7801 build
   * - func setup WNS at ss_100C_1v60 (ns)
     - +0.057
     - +0.058
   * - func hold WNS at ff_n40C_1v95 (ns)
     - +0.042
     - +0.041
   * - shift setup WNS at ss_100C_1v60 (ns)
     - +8.437
     - +8.414
   * - Placed cells, taps and diodes included
     - 104,946
     - 104,931

The runs below look for the first stage at which two builds of the same flow part. Each run takes
R7's saved input of one stage, reruns that stage alone in a clone of 8c76b0f at another path than
R7's, at THREADS=8 as R7 did, and compares the stage's output with R7's, byte for byte first. Where
the bytes differ, the database is written as DEF and its global routes and access points are
dumped, and both are compared again.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Input
     - Output against R7
   * - Q1
     - Synthesis
     - RTL of the clone
     - 1_synth.odb and 1_synth.sdc identical. 1_2_yosys.v differs in 5,403 src attributes, which
       carry the clone's path, and in nothing else. The same holds for the RTLIL file
   * - CI
     - Synthesis to global placement (3_3)
     - fbc7801 and two earlier commits, each in its own clone, from make test
     - 1_synth.odb to 3_3_place_gp.odb and outline.mk identical
   * - R8
     - Resizing and detailed placement (3_4, 3_5)
     - Commit 241cc61, whose flow equals 8c76b0f's up to the tree stage, in its own clone
     - 3_place.odb and 3_place.sdc identical
   * - Q2
     - Tree stage (4_1)
     - R7's 3_place.odb
     - 4_1_cts.odb, 4_cts.odb, 4_cts.sdc and scan_chains.tsv identical
   * - Q3
     - Global route (5_1)
     - R7's 4_cts.odb
     - route.guide and the DEF identical. 5_1_grt.odb 36 bytes shorter, 5_1_grt.sdc with two
       lines in another order
   * - Q7
     - Global route (5_1), again
     - R7's 4_cts.odb, the same path and work folder as Q3
     - route.guide and the DEF identical. 5_1_grt.odb 36 bytes longer than R7's and 72 bytes
       longer than Q3's, 5_1_grt.sdc identical
   * - Q4
     - Detailed route (5_2)
     - R7's 5_1_grt.odb
     - 5_2_route.odb identical
   * - Q5
     - Detailed route (5_2)
     - Q3's 5_1_grt.odb
     - 5_2_route.odb identical
   * - Q6
     - Fill cells, metal fill, final database, report and stream
     - Q4's 5_2_route.odb
     - 5_route.odb, 6_final.odb, 6_final.v, 6_final.def and 6_final.sdc identical. 6_final.spef
       differs in its DATE line and 6_final.gds in the dates of its 339 BGNLIB and BGNSTR records
   * - Q8
     - Sign-off timing (``signoff run --only timing -j 8``)
     - Q6's 6_final.odb
     - Extracted SPEF at all three corners identical but for the DATE line. All twelve setup and
       hold figures equal R7's in every digit (func setup 0.056632 ns at ss, hold 0.041814 ns
       at ff, shift setup 8.437295 ns at ss)

Every stage therefore gives R7's database at another clone path, and the two detailed routes Q4
and Q5 give it from global-route databases that differ in their bytes. The final database of Q6,
from which sign-off counts its cells and times the design, is R7's byte for byte, and sign-off's
timing on it gives R7's figures. Q8 failed only on the pending clocks row, under which nothing
fails, as R7's own sign-off S11 did at this commit. Note that the
clone path reaches only the src attributes of the synthesized netlist. The flow reads the netlist
into 1_synth.odb without them, so the path cannot change the order of names or cells downstream.

Global route
------------

Global routing is the first stage whose database differs between two runs, and it differs between
two runs at the same path (Q3 and Q7), so the cause is the run and not the path. The difference
lies only in the lists of instance pins that the database keeps with each access point of a
master's pin. The stage computes pin access on eight threads and again after its repairs, and
these lists hold repeated entries (the same pin twice in one list) whose number changes from run
to run. The runs do not tell whether thread order or the heap addresses, which change at every
start, decide it. In Q3, the three access points of pin A of sky130_fd_sc_hd__nand2_1 list three
pins fewer than in R7 (17,459 against 17,462 in the first). The missing entries are A of _168769_,
_168790_ and _168792_, which both databases give the same access point:

.. code-block:: text

   R7  ... 0000010036440000a900000014010000c4010000d2 ...
   Q3  ... 0000010033440000a900000014010000c4010000d2 ...

Q7 differs from R7 in ten such lists, by one or two entries each. The access points that each pin
uses, the placement, the connectivity and every global route (route.guide and the guides in the
database) are the same in all three runs. Q5 shows that the detailed route does not depend on the
lists.

The SDC that the stage writes gives the derating of the two SRAM corner cells in an order that
changes from run to run. Q3 wrote the fast corner first, and R7 and Q7 the slow corner first. The
constraints are the same either way.

What does not repeat
--------------------

The flow at eight threads repeats exactly from synthesis to the final database at another path.
Global and detailed routing, the two stages run twice here at one path, repeat as well. Only these
outputs change from run to run, and none of them reaches the next stage's database:

.. list-table::
   :header-rows: 1

   * - Output
     - Difference
   * - 1_2_yosys.v, 1_1_yosys_canonicalize.rtlil
     - src attributes name the clone's path
   * - 5_1_grt.odb
     - Entries of the access points' pin lists (36 to 72 bytes of length)
   * - 5_1_grt.sdc
     - order of the two SRAM derating blocks
   * - 6_final.spef, sign-off's SPEF, 6_final.gds, 6_1_merged.gds
     - dates of writing

No setting or script change is needed to make a stage of the flow repeat, and none is proposed.
To compare two builds, you can compare the checksums of the stage databases below, and at global
route the DEF and route.guide in place of 5_1_grt.odb. R7's checksums (md5):

.. list-table::
   :header-rows: 1

   * - Database
     - md5
   * - 1_synth.odb
     - c7e98d76042f35da1066d7c5c1aee6f8
   * - 2_floorplan.odb
     - 98be949ee788da11fab336170995c60e
   * - 3_3_place_gp.odb
     - 60ff733507208aa13271b4a797e15046
   * - 3_place.odb
     - 00df8f3fa9ec65f4b2818b185652e834
   * - 4_cts.odb
     - a47c8479b22ccd7f65811a1e51ce6a91
   * - 5_2_route.odb
     - 652de06934b7c3c3130fa98d22e1d206
   * - 6_final.odb
     - c7bda5ae836b78ed3ab915ed4bfc869c
   * - 6_final.def
     - d0b6934d57305b2914478a4ad2ec11fd

The fbc7801 build's difference from R7 is not explained by these runs. Its stage databases were not
at hand, so its first stage that differs could not be found. These runs rule out three causes: the
clone path, the run-to-run difference at global route (which two detailed routes absorbed) and
sign-off's timing (Q8). Only the timing group of sign-off was rerun, so its cell count was not
recomputed. The cell counts differ by 15 while R7's final database repeats here, so the fbc7801
build must already differ in a stage database, and its checksums against the table above will name
the stage. Neither the tool binaries nor the PDK of that build were compared with those used here
(OpenROAD 26Q2).
