Top placement at eight lanes
============================

Run: ``make place-top`` on the lane's abstract, eight lanes in two rows of
four, die 475.92 x 237.87 um, spine 25 um, channels 6.69 um.

Placed timing at SS missed the target of -50 ps by far::

    wns_ps -526.2
    tns_ps -147583.6
      -526.2   9   512  u_merger/ready_q$_DFF_P_/QN  pt_data[493]
      -294.9  11     4  axi_rvalid  u_read_tracker/u_index_rows/read_pointer_q[2]$_SDFFE_PN0P_/D
      -224.6   9     1  u_merger/ready_q$_DFF_P_/QN  pt_valid
      -176.5  12     1  axi_rvalid  u_read_tracker/u_tags/head_valid$_SDFF_PN0_/D
      -134.8  14   285  u_merger/gen_queue[0].u_queue/u_fifo/count_q[1]$_SDFF_PN0_/QN  u_merger/u_pack/data_out[103]$_DFF_P_/D

An earlier run of the same day also showed the outstanding-read count into
the read address (-135 ps, 13 levels) and the reset gate of ``axi_arvalid``
and ``axi_rready`` (-89 ps).

Diagnosis. Every family is in the RTL, not the floorplan:

* The point output is a mux between the two entries of the output buffer,
  selected by the registered ``pt_ready``. One flop drives about 520 mux
  selects, and synthesis merges replicated copies of it.
* ``axi_rvalid`` (400 ps budget at the north pins) reaches the tag FIFO
  pointers, counts and credits through up to 12 levels before a register.
* The merger's packing computes slot positions and the 512-bit word in one
  cycle (14 levels).
* One reset synchronizer at the west end gates ports at the north and
  south centres.

Fix that followed (commit 29e2ebf): the point output's select state is replicated per 64-bit
slot in kept hierarchy, the beat handshake is registered before the tag
FIFO and credits, the packing and the outstanding limit are pipelined, and
each port group gets its own gating synchronizer beside its pins. The top
is also re-planned for six lanes (see the first synthesis record).
