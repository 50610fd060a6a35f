Release 1.4: revision B1, a sticky overflow flag in metal
=========================================================

Release 1.4 adds ``STATUS.OVERFLOW_SEEN`` (bit 2, write one to clear) to the 1.06 GHz part. It is made on revision B's routed layout (DEF sha256 ``fb4c2c272e80551848bcfb10bac6ed9633fd8885f7649bb6d33b1e4dbd0362fc``) from eleven of its spare cells, in the signal metals and their vias alone, as layout revision B1. No cell is added, removed, moved or resized. Release 1.0.1's layout, the release 1.1 ECO layout, the 1.2 GHz grade and revision B keep building byte for byte. Figures in this record name the run that made them.

Source and build
----------------

- ``GRADE=revb1`` (``flow/grades.mk``) chooses the design description ``eco/design_revb1.json``, the 1.06 GHz constraints unchanged, revision B's settings, the folders under ``build/revb1`` and ``signoff/granadilla_revb1.toml``. Its source is a copy of the release with release 1.1's patch and then ``eco/overflow_seen.patch`` applied (RTL, reference model, model tests and testbench). ``rtl/``, ``tb/``, the locked files and release 1.1's patch are unchanged.
- The synthesis of the patched copy (``build/revb1/synth``) is the netlist that sign-off's ``equiv`` compares the layout with. It is not laid out.
- ``make GRADE=revb1 revb1`` builds revision B by its own rules, refuses a base whose DEF differs from the hash above (seen to refuse, with the expected hash set to zeros: ``revb1: build/revb/flow/final.def is not revision B's routed layout``), and then runs three steps of ``flow/revb1.tcl`` on revision B's ``9_final.odb``: the patch with incremental global routing, detailed routing, and the final reports and extraction. The three steps took under half a minute together on 8 threads.

The patch
---------

The change is a gate-level patch, ``eco/overflow_seen.gates``, on base nets that the script finds by query: a pin of an instance, the net behind a port's input buffer, the output of the one cell with given inputs, or another input of a read multiplexer's group. The resolved nets (patch run of 6a7654d) were:

.. list-table::
   :header-rows: 1

   * - Anchor
     - Query
     - Net
   * - ``read_data_d``
     - D of ``reg_rdata[2]``
     - ``u_register_file._0965_``
   * - ``overflow_next``
     - D of ``status_copy[1]`` (``OVERFLOW`` and not reset)
     - ``u_register_file._1462_``
   * - ``copy_enable``
     - ENA of the status copy's clock gate (reset or capture)
     - ``u_register_file.u_copy_gate._01_``
   * - ``reset_n``
     - QN of the register domain's reset register
     - ``u_control_path._0666_``
   * - ``write_taken``
     - the AND3 of ``reg_ack`` QN, ``reg_req`` and ``reg_write``
     - ``u_register_file._0899_``
   * - ``write_data_2``, ``address_0``, ``address_1``
     - behind the input buffers of ``reg_wdata[2]``, ``reg_addr[0]``, ``reg_addr[1]``
     - ``net3735``, ``net3705``, ``net3706``
   * - ``address_4_5``
     - the OR2 of ``reg_addr[4]`` and ``reg_addr[5]``
     - ``u_register_file._0900_``
   * - ``status_read_n``
     - the select that ``status_copy[0]`` QN meets in the read multiplexer, low for a read of 0x08
     - ``u_register_file._0943_``
   * - ``address_2_3``
     - input A of that select's OR5 (``reg_addr[2]`` or not ``reg_addr[3]``)
     - ``u_register_file._0920_``

Each gate was bound to the nearest free spare of its type, from the mean of the pins that it joins (``build/revb1/flow/spares_used.txt``):

.. list-table::
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Distance (um)
   * - ``address_low``
     - NOR2 of address bits 0 and 1
     - ``spare_1_NOR2x1_0``
     - 22.38
   * - ``address_high``
     - NOR2 of ``address_2_3`` and ``address_4_5``
     - ``spare_5_NOR2x1_0``
     - 40.82
   * - ``status_address``
     - NAND2 of the two, low at address 0x08
     - ``spare_1_NAND2x1_0``
     - 8.87
   * - ``clear_data``
     - NAND2 of ``write_taken`` and ``reg_wdata[2]``
     - ``spare_5_NAND2x1_0``
     - 44.68
   * - ``clear_or_reset``
     - OAI21: clear of the flag, or reset
     - ``spare_1_OAI21x1_0``
     - 12.03
   * - ``seen_hold``
     - NOR2: the flag kept
     - ``spare_2_NOR2x1_0``
     - 39.83
   * - ``seen_next_n``
     - AOI21: an arriving ``OVERFLOW`` or the flag kept, inverted
     - ``spare_1_AOI21x1_0``
     - 6.15
   * - ``seen_next``
     - INV, the flag's D
     - ``spare_1_INVx2_0``
     - 7.02
   * - ``overflow_seen``
     - SDFH, the flag
     - ``spare_1_SDFHx1_1``
     - 12.77
   * - ``read_data_n``
     - INV of the old read-data bit 2
     - ``spare_1_INVx1_0``
     - 13.28
   * - ``read_data``
     - OAI21: the old bit, or the flag on a read of 0x08, into ``reg_rdata[2]`` D
     - ``spare_2_OAI21x1_0``
     - 33.20

Group 1 had one NOR2, so the other two NOR2 and the second NAND2 came from groups 5 and 2, 30 um north and east, which accounts for the longest distances. The flip-flop's clock moved from ``clknet_leaf_65_clk`` to ``clknet_leaf_4_reg_clk``, a leaf of the free ``reg_clk`` tree beside ``reg_rdata[17]``, and its scan enable to that neighbour's ``scan_en`` net. It follows ``snapshot[63]`` in chain 16 at position 183, so chain 16 holds 616 flip-flops and its inversion at ``scan_out[16]`` changes from 1 to 0 (``make GRADE=revb1 revb1-checks``, scan shift of all 17 chains passed with the used spare in chain 16). The script moved no cell (it compares every instance's master, place and orientation with the base and stops on a difference) and routed 30 nets again: the 11 new nets, the anchors that gained loads, the tie nets and clock leaves that lost them, and the two scan nets.

Checks that leave spares out now take the list of spares in use and leave out only the others: the scan shift simulation (``--spares-used``), the targets' chain count (``CHECK_SPARES_USED``), the spare reach check's clock test (``SPARE_USED``), and the scan hold report of the final step. The spare reach check failed on revision B1 without the list (``FAIL spare_1_SDFHx1_1 is clocked from 'reg_clk', not from clk``) and passes with it. The activity files already keep every spare whose outputs are connected.

Timing of the touched paths
---------------------------

``make GRADE=revb1 revb1-paths`` reports the worst paths through and into the used spares, and from the input ports into the flag's D and ``reg_rdata[2]`` D, on the final extraction (flow's report, commit bcc7b85 with the ends added, layout of 6a7654d; ps):

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - Setup through the used spares (``status_bus[289]`` to the flag's D, crossing bound 943 ps)
     - +765.0
     - +851.8
   * - Hold through the used spares (the flag's QN to ``snapshot[62]`` SI, scan hop)
     - +59.2
     - +23.7
   * - Hold ending at the used spares (``snapshot[63]`` QN to the flag's SI, scan hop)
     - +35.9
     - +11.7
   * - Hold from the input ports to the flag's D (``reg_addr[0]``)
     - +151.2
     - +73.4
   * - Hold from the input ports to ``reg_rdata[2]`` D (``reg_addr[0]``)
     - +179.0
     - +90.0
   * - Setup from the input ports to the flag's D (``reg_addr[3]``), func / shift
     - +1,856.3 / +7,456.3
     - +2,056.3 / +7,656.3

Both modes give the same hold figures, since the same paths are worst in each. The flag's clock arrives at 73.3 ps at FF, against 64.1 ps for ``snapshot[63]``, and the register port's paths into it run through four to six gates, so no hold delay was needed and none was placed. The sign-off figures of the whole block are below.

Masks
-----

``make GRADE=revb1 revb1-masks`` compares revision B's and B1's GDS layer by layer (an XOR of each layer's whole geometry) and fails on a layer outside V1 to M7 that differs. On 6a7654d it listed 12 changed layers, with the polygons of their XOR: V1 86, M2 347, V2 213, M3 492, V3 118, M4 325, V4 93, M5 276, V5 58, M6 112, V6 18, M7 27. Every layer below V1 (wells, fins, gate, active, implants, LIG, LISD, V0 and M1, the Vt layers, boundary) and V7, M8, V8 and M9 have no difference. A scratch copy of revision B1's GDS with a 0.1 um box added on Active failed it (``FAIL layers outside M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 differ: Active``). Revision B1 therefore changes the 12 masks V1 to M7. The router was not limited to the lower metals; the patch's long nets and the moved clock leaf were routed up to M7 as the flow routes any net, and a change with fewer masks is left for a later revision.
