Floorplan for one decoder
=========================

The top now builds one decoder unit (``decoder_slot[0].u_decoder_unit``), which reads
both syndrome macros, so the floorplan of runs 01 to 04 no longer applied. The first
floorplan stopped in the region script::

    Error: tapcell.tcl, 13 regions: no flops found for slice syndrome_1_0

Synthesis
---------

=====================  ===========================================
figure                 value
=====================  ===========================================
cells                  45,563 (45,690 after placement, taps aside)
flops                  9,163, of which 2 with asynchronous clear
cells and macros       9,945 um2 (LEF outlines)
=====================  ===========================================

Flops by unit: input syndrome unit 2,515, decoder 2,243 (update store 1,427), bank
array 1,855, packer 1,331, syndrome store 327, counters 314, sweep control 90, register
block 76.

Plan
----

The die is sized for 53% of the synthesis at 1.3 to 1, 158.76 x 122.04 um with a
1.08 um margin::

    [INFO IFP-0103] Total instances area:              9944.911 um^2
    [INFO IFP-0104] Effective utilization:                0.530

The bank columns, the channel and the south strip are as before. The two syndrome
macros now stand side by side west of the banks, macro 0 mirrored, so that their pins
face each other across a 10.8 um channel. The decoder's four syndrome-byte slices fill
that channel at the rows of the byte's ``rdata_out`` and ``wdata_in`` pins, where the
read mux between the macros sits. The eight Chien groups lie against the outer face of
the west bank column, at the bank rows they correct. The input unit lies west of the
macros and the decoder between them and the banks. The region and macro scripts find
the decoder count from the netlist, and two decoders still get the old plan.

With everything but the packer west of the banks, the column pair moves east of the
die's middle. The floorplan check now reports the utilization by span, cells and macros
together, and fails a half above 65% or halves more than 8 points apart:

==================  ==================  ==================
span                offset 14.04 um     offset 18.36 um
==================  ==================  ==================
west half           61.7%               59.4%
east half           53.8%               53.7%
west of the banks   56.6%               56.0%
bank columns        74.7%               73.1%
east of the banks   35.4%               30.9%
core                57.7%               56.5%
==================  ==================  ==================

The channel stayed at 18.36 um. The strip east of the banks stays light, because only the packer and
the tx slices want to be there.

Scan chains
-----------

Global placement now ends with the scan stitching and then the fences
(``flow/global_place.tcl``). Its first run stopped::

    Error: global_place.tcl, 78 scan_stitch: chain 15 ends on the synchronizer stage u_registers.core_data\[17\]$_DFF_P_

The 32 capture flops of ``core_data`` lie together at the end of the hclk chain, and the
old rule only swapped the last two. The last unit that does not end on a first stage now
moves to the end. The run then gave 15 chains of 605 or 606 flops on clk and one of 76
on hclk, with the 14 synchronizers kept in order.

Not checked here: the floorplan with two decoders, which the scripts still support but
which was not run.
