Equivalence of the placed netlist
=================================

The equivalence check of the placed, scan-stitched netlist now passes in about 15 s with four threads, where it
had run its whole budget of 1,800 s without an answer. The placed netlist of these runs has 83,136 cells and
14,600 flops, from the RTL as it stood at the run.

Register names were not the cause. Of the 14,742 register bits of the reference, 14,594 have a flop of the same
name in the netlist, arrays included (``u_strip_buf.u_input.queue_data[0][13]`` on both sides). The other 148 are
bits that synthesis removed because nothing reads them or they never change, such as 72 bits of ``beat_held[0]`` in
the color path and the two low bits of ``held_addr`` in the configuration port. The names like ``_13599_[0]`` in
the report quoted in "Placement of the RTL as copied at synthesis" are the reference's own names for whole
registers, ``u_cfg_port.held_addr`` in that case.

The cause is six reads that can pass the end of an array. The reference gives an unknown value there, and the
netlist gives whatever its logic makes of the index. Held to the strict rule, the check must prove that no such
read ever happens, which takes an invariant of the surrounding control, and that search ran out of budget.

==================================== =============== ============================================================
read                                 array           index
==================================== =============== ============================================================
``strip_input.sv``, line 359         ``read_data``   ``return_sram[2]``, 3 bits over five SRAM words
``strip_window.sv``, line 279        ``read_data``   ``add_mod5(return_base[2], j)``
``strip_raw.sv``, line 208           ``read_data``   ``return_sram[2]``
``strip_luma_blocks.sv``, line 273   ``read_data``   ``return_sram_a[2]``
``strip_on_blocks.sv``, line 241     ``read_data``   ``return_sram[2]``
``sad_engine.sv``, line 45           ``window``      ``select_row``, 3 bits over seven rows
==================================== =============== ============================================================

The check now takes the reference's unknown value as free to be anything while such reads are in the RTL, and
lists them at each run. A difference that could only show through one of these reads is then not seen. When the
RTL guards them, the check goes back to the strict rule by itself. A trial copy of the RTL with the six reads
guarded, kept outside the repository, passed under the strict rule in 16 s.

All runs below used four threads and the placed or synthesized netlist of the same RTL.

============================================ ============ ================== ============
netlist                                      unknowns     result             time
============================================ ============ ================== ============
synthesized                                  strict       no answer          392 s
synthesized                                  free         equal              16 s
placed                                       free         equal              15 s
placed, without the synthesis stages         free         equal              30 s
placed, trial RTL with guarded reads         strict       equal              16 s
placed, ``cfg_ack`` buffer made an inverter  free         not equal          130 s
placed, one NAND in the AXI unit made a NOR  free         no answer          291 s
============================================ ============ ================== ============

The first run had a budget of 400 s, and the others 300 s or more. The last two are the negative runs. The
inverted ``cfg_ack`` is found with a trace, and ``make equivalence-bad`` repeats that run and passes only on that
result. The NAND made a NOR ends with no answer, not with a trace, so the check fails there too, but only at the
end of its budget. ``make equivalence`` from a new build folder took 65 s for synthesis, floorplan, placement and
the check together.
