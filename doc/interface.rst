Kastelruth-TOE interface
========================

The engine has one clock, ``core_clk``, and every port below is sampled or driven on its rising edge.
``toe_top`` is the engine as chip integration sees it. ``toe_slice`` is the hardened partition, of which
the top holds four copies (``u_slice0`` NW, ``u_slice1`` NE, ``u_slice2`` SW, ``u_slice3`` SE).

Descriptor
----------

Every transfer on a data port is one 64-bit descriptor.

======  =========  ==========================================================================
bits    field      use
======  =========  ==========================================================================
63:56   stream     bit 63 is the lane: streams 0 to 127 travel on lane 0, 128 to 255 on lane 1
55:54   class      0 posted, 1 nonposted, 2 completion, 3 coherence
53      ro         relaxed ordering
52      ido        ID-based ordering
51      fence      waits for every older descriptor in the engine
50:48   reserved   carried through unchanged
47:32   requester  compared for ID-based ordering
31:16   sequence   ignored at ingress, at egress the number of descriptors of the stream sent
                   before this one since reset, modulo 2^16 (the first is 0)
15:0    handle     carried through unchanged
======  =========  ==========================================================================

Inside the engine a descriptor travels as 48 bits, ``{desc[63:32], desc[15:0]}``, since the sequence
field is not stored by the top. Inside a slice bits 31:16 hold the slice's arrival stamp.

The top takes the lane from the port, so the stream of a descriptor accepted on ``ig0_`` is
``{1'b0, ig0_data[62:56]}`` and on ``ig1_`` it is ``{1'b1, ig1_data[62:56]}``. A descriptor leaves on the
egress lane of its stream.

Ordering rules
--------------

Each stream has a 28-bit rule row. Descriptors of one stream are ordered by acceptance, and descriptors
accepted in the same cycle count lane 0 first.

========  ============  =========================================================================
bits      field         meaning
========  ============  =========================================================================
15:0      pass          bit 4y+x lets a class-y descriptor pass an older class-x descriptor
19:16     ro_pass       bit y lets a class-y descriptor with ro set pass any older non-fence
                        descriptor of its stream
23:20     ido_pass      bit y lets a class-y descriptor with ido set pass an older descriptor of
                        its stream with another requester, fences excepted
27:24     reserved      written and read back, no effect
========  ============  =========================================================================

A younger descriptor Y may leave before an older descriptor X of the same stream only when neither is a
fence and at least one of these holds: ``pass[4*Y.class+X.class]``, ``ro_pass[Y.class]`` with Y.ro set,
or ``ido_pass[Y.class]`` with Y.ido set and Y.requester different from X.requester. Otherwise X leaves
its egress pin before Y. Descriptors of different streams are not ordered against each other, except by
fences. A fence F leaves after every descriptor accepted before it on either lane, and every descriptor of
F's stream accepted after F leaves after F. Descriptors of other streams accepted after F may leave
before F. After reset every row is all zeros (strict order).

Stream s starts on slice ``s[1:0]``, and its rule row in every slice is ``s[7:2]``. Two streams with equal
bits 7:2 can exchange slices by a swap packet, so each slice holds exactly one stream for each of its
64 rule rows.

``toe_top`` ports
-----------------

=====================  =====  ======  ===============================================================
port                   dir    width   description
=====================  =====  ======  ===============================================================
core_clk               in     1       the only clock, 1.176 ns in ``func``, 10 ns in ``shift``
core_rst_n             in     1       asynchronous reset, active low, synchronised inside
ig0_valid, ig1_valid   in     1       ingress descriptor offered
ig0_ready, ig1_ready   out    1       ingress descriptor accepted when valid and ready are high
ig0_data, ig1_data     in     64      ingress descriptor
eg0_valid, eg1_valid   out    1       egress descriptor present, one per cycle at most
eg0_data, eg1_data     out    64      egress descriptor, sequence field stamped
eg{0,1}_crd_valid      in     1       the fabric returns one credit of ``eg*_crd_class``
eg{0,1}_crd_class      in     2       class of the returned credit
eg{0,1}_crd_ready      out    1       credit returns are counted, low in reset and during the sweeps
scan_en                in     1       scan shift enable
scan_mode              in     1       test mode, takes the reset from the pin
scan_in                in     38      chains: top in 5:0, slice k in 8k+13:8k+6
scan_out               out    38      chains, same order
=====================  =====  ======  ===============================================================

``ig*_ready`` is registered and does not depend on ``ig*_valid`` in the same cycle. The ingress input
register sits behind a two-entry skid buffer, so a descriptor offered while ready is high is accepted.
A sender may lower ``ig*_valid`` or change ``ig*_data`` until its descriptor is accepted.
``eg*_valid`` is never raised without a credit of that lane and class. Egress has no ready.

Credits
~~~~~~~

The engine starts each lane and class with no credit. Once ``eg*_crd_ready`` rises the fabric returns
one credit per free buffer, one a cycle per lane, on ``eg*_crd_valid`` with ``eg*_crd_class``. A return
while ``eg*_crd_ready`` is low is ignored, so after every reset the fabric advertises each free buffer
again. The fabric must advertise at most 255 buffers per lane and class, because the engine counts credits
in 8 bits and 256 returns of one class leave it with none. Each egress descriptor consumes one credit of
its lane and class. Configuration answers consume lane 1 completion credits.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A descriptor of stream 255 on ``ig1_`` is a configuration packet and does not travel to the slices. The
decoder handles one packet at a time, so lane 1 waits behind a packet in progress.

======  ========  ==============================================================
bits    field     use
======  ========  ==============================================================
47:44   opcode    0 rule write, 1 rule read, 2 swap, 3 context read, 4 egress read
39:32   stream A  the stream addressed
27:0    rule      rule row for a rule write
9:8     class     egress read: the class whose credit count is returned
7:0     stream B  swap: the other stream
======  ========  ==============================================================

Other bits are ignored. A rule write and a successful swap have no answer. Reads and errors are answered
on ``eg1_`` as completion-class descriptors of stream 255 in packet order.

=======  =========  =============================================================
bits     field      answer
=======  =========  =============================================================
63:56    stream     255
55:54    class      2 (completion)
53:51    flags      zero
50:48    status     0 answer, 1 unknown opcode, 2 swap refused (a stream busy),
                    3 bad swap (streams equal, bits 7:2 differ, or stream 255)
47:32    data_hi    answer bits 31:16
31:16    sequence   egress sequence of stream 255
15:0     data_lo    answer bits 15:0
=======  =========  =============================================================

========  ==========================================================================
opcode    answer bits 31:0
========  ==========================================================================
rule      ``{4'b0, rule[27:0]}`` of stream A, read from the slice that owns it
context   ``{14'b0, slice[1:0], ingress_sequence[15:0]}`` of stream A
egress    ``{egress_sequence[15:0], 6'b0, class[1:0], consumed[7:0]}`` of stream A
error     zero
========  ==========================================================================

A stream is idle when no descriptor of it is in the context read stage of its lane and its ingress
sequence (descriptors steered) equals its egress sequence (descriptors sent). A swap stops the lane of the
two streams ahead of its context read. One cycle later it looks at the lane's context read stage, which may
still hold a descriptor, and reads both context rows and both egress rows. If either stream is busy the swap
is refused with status 2. Otherwise it exchanges the two rule rows between the owning slices, writes the
slice field of each context row, and releases the lane. The swap does not wait for the context read stage
to empty, because a fence there may wait for a lane 1 descriptor that is queued behind the swap packet
itself. A descriptor of another stream in that stage steers normally while the swap runs, since its context
row is not touched. Stream 255 can't be swapped (status 3), because configuration packets never reach a
slice.
Each stream keeps its own ingress and egress sequence numbers. A rule write reaches descriptors that
enter a slice window after it, so a descriptor of that stream accepted before the packet may see either
rule. For a stream of lane 0, a descriptor accepted after the packet may also see either rule until an
answer to a later packet has left ``eg1_``. A context or egress read of a stream with traffic returns the
row as it stood in one cycle while the packet was in progress.

An answer takes its lane 1 completion credit before it enters the merge's response path. A fence waits
only for answers that are already in that path when the fence enters its staging FIFO, so an answer
that waits for a credit never blocks a fence.

Reset
~~~~~

``core_rst_n`` is synchronised by two flops and the synchronised reset drives every other register,
including the slices. Reset takes effect at the first rising edge after ``core_rst_n`` falls. A descriptor
or credit handshaked at that edge is dropped, and ``ig*_ready``, ``eg*_valid`` and ``eg*_crd_ready`` are
low from that edge on. Reset drops every descriptor in flight, clears the credit counts, clears the four
top tables (128 cycles) and sets every slice's rule rows to strict (64 cycles). ``ig*_ready`` and
``eg*_crd_ready`` rise together when both sweeps are done, and are first high at the 133rd rising edge of
``core_clk``, counting as edge 1 the first edge at which ``core_rst_n`` is high (two synchroniser edges,
128 table rows, then the open and ready registers). In ``scan_mode``, which takes the reset from the pin,
they are first high at the 131st edge. No descriptor, credit or packet is accepted before then.

``toe_slice`` ports
-------------------

Every input is captured in a port register on the always-on branch of the slice clock, and every output
comes from a register, so each crossing between top and slice is one register to one register. The valid
inputs (``st_valid``, ``st_mark``, ``cfg_valid``) and the epoch links also open the clock gates of the
registers that they load, in the same cycle, so those registers capture on the first edge.

==============  =====  =====  =======================================================================
port            dir    width  description
==============  =====  =====  =======================================================================
core_clk        in     1      slice clock pin
core_rst_n      in     1      synchronous reset from the top's synchroniser, active low
st_valid        in     1      a descriptor from the steering FIFO
st_data         in     48     the descriptor in 48-bit form
st_credit       in     1      the descriptor took its egress credit at steering
st_mark         in     1      a fence marker, alone or with the fence descriptor itself
st_drained      in     4      with a fence: slices that held nothing older, bit 0 the own slice, bit 1
                              the horizontal neighbour, bit 2 the vertical neighbour, bit 3 the diagonal
st_hold         out    1      the stamp span is near its limit, the top sends nothing more
is_valid        out    1      issue of one descriptor
is_data         out    48     the issued descriptor
is_room         in     2      bit l: the staging FIFO of lane l has room for every issue in flight
crd_want        out    8      bit 4*lane+class: a ready entry waits for a late credit
crd_grant       in     8      a late credit for that lane and class
crd_back        out    8      a late credit that found no taker, returned
cfg_valid       in     1      rule table access
cfg_write       in     1      write (1) or read (0)
cfg_row         in     6      rule row
cfg_wdata       in     28     rule row to write
cfg_rvalid      out    1      access done, one per request
cfg_rdata       out    28     rule row read
cfg_ready       out    1      the rule sweep is done, first high at the 67th rising edge, counting as
                              edge 1 the first edge at which the slice's ``core_rst_n`` is high
eph_in          in     16     horizontal epoch link, from the neighbour
eph_out         out    16     horizontal epoch link, to the neighbour
epv_in          in     16     vertical epoch link, from the neighbour
epv_out         out    16     vertical epoch link, to the neighbour
scan_en         in     1      scan shift enable
scan_mode       in     1      test mode
scan_in         in     8      chains
scan_out        out    8      chains
==============  =====  =====  =======================================================================

``st_valid`` and ``st_mark`` may be high together only for a fence, and ``st_drained`` is read only then.
``st_hold`` may be raised at any time, and the slice still accepts what the top sent during the round trip
of ``st_hold`` (at most four transfers). The top never sends more descriptors of a class than the
slice's queue capacity of 128.

A descriptor is issued only while ``is_room`` of its lane was high when it was selected. A credit granted
on ``crd_grant`` goes to the oldest entry of that lane and class that waits for one, else it is returned
on ``crd_back``. ``crd_want`` is registered, so it stays high for one cycle after the last waiting entry
of its lane and class has taken a credit, and a grant in that cycle comes back on ``crd_back``. Each
``cfg_valid`` is answered by one ``cfg_rvalid`` within four cycles, and the top sends the next request
only after the answer.

The epoch links carry ``{forwarded[7:0], own[7:0]}``. ``eph_out`` forwards the own epoch received on
``epv_in``, and ``epv_out`` forwards the one received on ``eph_in``, so each slice sees the drain epochs of
its horizontal neighbour, its vertical neighbour and the diagonal one. A slice's drain epoch counts the
markers for which the slice holds no older entry in its input register, queues, windows or issue
register. The own epoch advances by at most one marker a cycle. It reaches a marker at most nine edges
after the edge that loads the slice's last entry older than that marker into the issue register (two
edges, then one for each of up to seven older markers still waiting).
