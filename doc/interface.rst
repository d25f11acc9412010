.. ============================================================================
.. interface.rst : ports, packets, descriptors and ordering rules
.. ============================================================================

===========================
Kanab-MTE cluster interface
===========================

1 Overview
==========

The cluster is programmed in band. The network router sends 256-bit packets
on the ingress port. Configuration packets carry 64-bit descriptors, which
the top broadcasts to all eight tiles. Load packets carry operand data for
the streaming and stationary buffers of the tiles named in their mask. Each
Write descriptor makes every tile drain a range of output sums, and the top
returns them in one result packet on the egress port.

All logic runs on the single clock ``clk``. Sizes below are given for the
planned ``ROWS`` = 4 (``kmte_pkg``), and every rule holds for 3 to 5.

2 Cluster ports
===============

The cluster ports are listed in the table below. Every output leaves a flop.

============== ===== ===== ====================================================
Port           Dir   Width Function
============== ===== ===== ====================================================
clk            in    1     Clock, entering at the southwest corner
rst_n          in    1     Reset, asynchronous assertion, active low
in_valid       in    1     Ingress beat present
in_last        in    1     Last beat of an ingress packet
in_data        in    256   Ingress beat
in_ready       out   1     High whenever the cluster is out of reset
in_credit      out   1     One pulse per returned ingress credit
out_valid      out   1     Egress beat present
out_last       out   1     Last beat of a result packet
out_data       out   256   Egress beat
out_ready      in    1     Router accepts the beat
out_credit     in    1     One pulse per egress credit granted by the router
status_idle    out   1     Nothing queued, running or in flight
status_error   out   1     Sticky error flag
status_code    out   4     Code of the first error found since reset
scan_en        in    1     Scan shift enable
scan_mode      in    1     Scan test mode, holds the internal reset released
scan_in        in    8     Scan chain inputs
scan_out       out   8     Scan chain outputs
============== ===== ===== ====================================================

2.1 Ingress
-----------

A beat transfers in each cycle in which ``in_valid`` and ``in_ready`` are
both high. The router sends only while it holds a credit. The packet buffer
has 8 entries (``IN_DEPTH``). When reset ends, the cluster returns 8 credits,
one per cycle, and then one credit for every beat that leaves the packet
buffer. ``in_ready`` is low only while the cluster is in reset, so the router
can take a low ``in_ready`` as a reset of the cluster. It then drops the
credits it holds and abandons the packet it was sending. After ``in_ready``
rises it starts again with a new packet, once credits have returned.

2.2 Egress
----------

The cluster keeps an egress credit counter, which is 0 after reset, rises by
one for each ``out_credit`` pulse and falls by one for each beat sent. It
raises ``out_valid`` only while the counter is above 0. The router grants at
most 255 credits beyond the beats sent. A beat transfers in each cycle in
which ``out_valid`` and ``out_ready`` are both high. Once ``out_valid`` is
high it stays high, with ``out_data`` and ``out_last`` unchanged, until the
beat transfers or the cluster is reset. A router
that sees ``in_ready`` fall drops any unfinished result packet and grants its
credits again after ``in_ready`` rises.

2.3 Reset
---------

``rst_n`` resets the whole cluster, which has one clock domain. It is
synchronized inside and released to all eight tiles and the top logic on the
same cycle. ``in_ready``, ``in_credit`` and ``out_valid`` are low from the
first clock edge after ``rst_n`` falls until the synchronized reset ends.
Every queue, buffer and counter is cleared. Streaming and stationary buffer
contents are kept but are undefined to a program, and every output sum reads
as 0 until it is accumulated. Layouts are undefined after reset, so a program
sets each layout before the first descriptor that uses it. The first beat can be sent in the first cycle in
which ``in_ready`` is high and the router holds a returned credit.

2.4 Status
----------

``status_error`` is set by the first error and stays set until reset.
``status_code`` holds the code of the first error found, as listed in the
table below. A packet error (codes 1, 2 and 6) is found as the decoder takes
its beats, an illegal descriptor (3 to 5) when it enters the issue queue and a
refused load (7) when the tile refuses it, so a later packet's error can be
found before an earlier packet's illegal descriptor. A layout of order 6 or 7
reports code 4 even when it is also too large. When a length error and an
illegal descriptor show on one beat, either code may be first.

==== ==================================================================================================
Code Error
==== ==================================================================================================
0    None
1    Unknown packet type
2    Packet length does not match its header
3    Illegal opcode in a configuration packet (Load or Activation)
4    Illegal field (layout order 6 or 7, VN size other than ROWS, Write with L + count over OVN_SLOTS_HALF)
5    Layout larger than the buffer it describes
6    Load range over 256 rows, word count 0 or tile mask 0
7    A tile refused a load into a bank the array was reading
==== ==================================================================================================

``status_idle`` is high when the packet buffer and the descriptor queue are
empty and every tile reports its engines idle with no accumulate, load or
drain beat in flight, and no result beat waits in a station or in the
egress.

3 Packets
=========

The first beat of every packet is its header, and ``in_last`` marks its last
beat. Byte fields below use the beat's bit numbering. Header bits that no
field names are ignored and should be written 0.

3.1 Configuration packet
------------------------

The header holds the type 0x01 in bits [255:248] and the number of
descriptors n (1 to 255) in bits [7:0]. It is followed by ceil(n/4) beats.
Descriptor i lies in bits [64(i mod 4)+63 : 64(i mod 4)] of beat i/4 after the
header. Unused slots of the last beat are ignored.

3.2 Load packet
---------------

The fields of the load header are listed in the table below.

========== =====================================================
Bits       Field
========== =====================================================
[255:248]  Type 0x02
[247:240]  Tile mask (bit t selects tile t)
[239]      Target buffer (0 stationary, 1 streaming)
[238]      Bank (0 or 1)
[231:224]  Start row
[216:208]  Word count w (1 to 256)
========== =====================================================

It is followed by ceil(w/8) beats. Word i lies in bits
[32(i mod 8)+31 : 32(i mod 8)] of beat i/8 and is written into row
start + i of the target bank of every tile in the mask. Start + w must not
exceed 256.

3.3 Result packet
-----------------

Each Write descriptor produces one result packet. Its header holds the type
0x03 in bits [255:248], the Write descriptor in bits [63:0] and the number B
of data beats per tile in bits [79:64]. The 8B data beats follow in tile
order: beat k carries beat k/8 of tile k mod 8. A tile's data is its drain
stream of 64-bit beats packed four to a 256-bit beat, first drain beat in bits
[63:0], with the last beat padded with zeros. Each drain beat carries two
sums, the first in bits [31:0]. An output VN gives ceil(ROWS/2) drain beats in
element order, and the upper sum of its last beat is 0 when ROWS is odd. So
B = ceil(count x ceil(ROWS/2) / 4).

3.4 Packet errors
-----------------

A packet of unknown type is dropped up to ``in_last`` (code 1). A
configuration header with n = 0 is a length error (code 2). When ``in_last``
comes before the beat that the header implies, or does not come on it, the
error is raised (code 2), the beat on which it shows still counts, and the
rest of the packet up to ``in_last`` is dropped. The descriptors and load
words received before the error stand, and a load cut short is padded with
zero words up to its word count. A load header with a mask of 0, a word
count of 0 or a range over 256 rows drops the packet (code 6). Each illegal
descriptor in a configuration packet is dropped alone and the legal ones
around it are kept (codes 3 to 5). Illegal descriptors never reach a tile.

4 Descriptors
=============

A descriptor is a 64-bit word with the opcode in bits [63:61]. The encodings
follow "MINISA: A Minimal Instruction Set Architecture for Next-Generation
Reconfigurable Inference Accelerators", section IV, with fields widened to
8 bits, and add the bank and output-half selects. Fields marked -1 hold the
value minus one. Bits not listed are ignored and should be written 0. The
descriptors are listed in the table below.

====== ================= ==================================================================================
Opcode Descriptor        Fields
====== ================= ==================================================================================
000    SetWVNLayout      [60:58] order, [57:56] N_L0-1, [55:48] N_L1-1, [47:40] K_L1-1
001    SetIVNLayout      [60:58] order, [57:56] M_L0-1, [55:48] M_L1-1, [47:40] J_L1-1
010    SetOVNLayout      [60:58] order, [57:56] P_L0-1, [55:48] P_L1-1, [47:40] Q_L1-1, [39] half
011    ExecuteStreaming  [60] df, [59:52] m0, [51:44] sm, [43:36] T-1, [35:33] VN size-1, [32] streaming bank, [31] output half
100    Write             [60] half, [59:52] first output VN L, [51:44] count-1
101    Load              Only as a load packet, illegal in a configuration packet
110    Activation        Illegal
111    ExecuteMapping    [60:59] Gr-1, [58:57] Gc-1, [56:49] r0, [48:41] c0, [40:33] sr, [32:25] sc, [24] df, [23] stationary bank
====== ================= ==================================================================================

4.1 Buffers and VN placement
----------------------------

Each streaming and stationary buffer has two banks of 256 rows of 32 bits.
Byte lane l of a row is bits [8l+7:8l]. A VN holds ROWS bytes. The VN with
index L lies in lane L mod 4, in rows (L/4) x ROWS to (L/4) x ROWS + ROWS - 1,
one element per row. L/4 is its VN row, and a bank holds VN_SLOTS VNs
(doc/spec.rst section 2), 256 in 64 VN rows at ``ROWS`` = 4.

The output buffer of a tile has four banks of 256 sums of 32 bits, two sums
per 128 x 64 word. Each bank is split into two halves of 128 sums. An output
VN holds ROWS sums of one bank.

4.2 Layouts
-----------

Each layout descriptor sets an order code and three split factors, as listed
in the table below. The order names the three remaining ranks from outermost
to innermost.

===== ================== ================== ==================
Order W layout           I layout           O layout
===== ================== ================== ==================
0     k_L1, n_L0, n_L1   j_L1, m_L0, m_L1   p_L1, p_L0, q_L1
1     k_L1, n_L1, n_L0   j_L1, m_L1, m_L0   p_L1, q_L1, p_L0
2     n_L0, k_L1, n_L1   m_L0, j_L1, m_L1   p_L0, p_L1, q_L1
3     n_L0, n_L1, k_L1   m_L0, m_L1, j_L1   p_L0, q_L1, p_L1
4     n_L1, k_L1, n_L0   m_L1, j_L1, m_L0   q_L1, p_L1, p_L0
5     n_L1, n_L0, k_L1   m_L1, m_L0, j_L1   q_L1, p_L0, p_L1
6, 7  Illegal            Illegal            Illegal
===== ================== ================== ==================

For ranks (a, b, c) of sizes (A, B, C), outermost first, the VN index is
L = a x B x C + b x C + c. A W VN (r, c) has k_L1 = r, n_L1 = c / N_L0 and
n_L0 = c mod N_L0. It exists when r < K_L1 and c < N_L0 x N_L1, and a VN that
does not exist reads as zero bytes. An I VN (m, j) is placed the same way with
j_L1 = j, m_L1 = m / M_L0 and m_L0 = m mod M_L0. An output O(p, q) belongs to
output VN (p, q / ROWS) as element q mod ROWS, with p_L1 = p / P_L0 and
p_L0 = p mod P_L0. Its output VN index L gives bank L mod 4 and sum address
128 x half + (L/4) x ROWS + (q mod ROWS). An output that does not exist is
dropped.

A layout is legal when its order is 0 to 5 and A x B x C is at most VN_SLOTS
(W and I) or at most OVN_SLOTS_HALF (O, the output VNs of one half). The two
halves have a layout each.

SetOVNLayout of half h clears the half. Every sum of half h whose output VN
index is below P_L1 x P_L0 x Q_L1 reads as 0 to the next accumulate and to a
Write, until it is accumulated. The clear takes effect after every accumulate
of earlier descriptors and before every accumulate of later ones. Sums of the
half beyond the layout keep their values.

4.3 ExecuteMapping
------------------

ExecuteMapping (r0, c0, Gr, Gc, sr, sc) fills the shadow set of every PE.
The PE in row ah (0 to ROWS-1) and column aw (0 to 3) receives the stationary
VN (r, c) with

    r = r0 + aw / Gr,    c = c0 + sr x ah + sc x (aw mod Gc)

(divisions are integer). With df = 1 (weight stationary) the stationary VN is
W VN (k = r, n = c) of the W layout. With df = 0 (input stationary) it is
I VN (j = r, m = c) of the I layout. The stationary bank field names the bank
that is read.

4.4 ExecuteStreaming
--------------------

ExecuteStreaming (m0, sm, T) runs T steps against the latest mapping. In
step t, column aw receives the streaming VN (m, j) with

    j = r0 + aw / Gr,    m = m0 + sm x t + (aw mod Gr) / Gc

taken from the streaming bank that the descriptor names. With df = 1 this is
I VN (m, j) of the I layout and the result of PE (ah, aw) goes to
O(p = m, q = c). With df = 0 it is W VN (n = m, k = j) of the W layout and
the result goes to O(p = c, q = m). Each descriptor uses its own df field.

Every PE computes, per step, the dot product of its ROWS stationary bytes and
the ROWS streaming bytes as signed INT8 values, exactly, and adds it into its
output sum in the half that the descriptor names. Results of several columns
that share one output in one step are added together before the bank. A
mapping that places one product twice adds it twice. Output sums are 32-bit
two's complement and wrap.

The first ExecuteStreaming after an ExecuteMapping swaps the PE shadow set in
at its first element. Later ExecuteStreaming descriptors without a new
mapping reuse the same set. Before the first mapping after reset the PEs hold
zeros.

5 Engines and ordering
======================

Each tile has three engines that take descriptors: the stream engine
(Set*VNLayout, ExecuteStreaming), the mapping engine (ExecuteMapping) and the
drain engine (Write). The top issues a descriptor only when its engine is idle
in all eight tiles, so every descriptor starts on arrival. It leaves the issue
register in cycle 0, is held in the station drop register in cycle 1 and in the
tile port register in cycle 2, and starts in all eight tiles in cycle 3.

The table below gives the outcome wherever requests meet on one resource.

==================================================== ====================================================================
Case                                                 Outcome
==================================================== ====================================================================
Two descriptors for one engine                       The second is issued only after the first has finished in all tiles
ExecuteMapping while a stream runs                   Allowed; the fill writes the shadow set while the active set computes
ExecuteMapping before the last mapping is swapped in Waits at the top until a stream has swapped it in
ExecuteStreaming or a layout while a fill runs       Waits at the top until the fill ends
A step whose VNs lie in k VN rows                    k reads per element; the array advances every k cycles
Several outputs of one PE row for one bank           One sum per bank per cycle. A row needs as many passes as the most sums it sends to one bank, and the array holds one cycle for each pass after the first
Consecutive accumulates to one sum                   One per cycle; each sees all earlier ones
Macro read and write of one word in one cycle        The read returns the old word; the bank forwards the newest result
SetOVNLayout or ExecuteStreaming of half h           Waits at the top while any tile drains half h
Write of half h after ExecuteStreaming of half h     The drain waits until no accumulate of half h is in flight
Write of half h after SetOVNLayout of half h         The drain waits until the clear has taken effect
Drain read and accumulate on one bank                The accumulate has the read port; the drain uses free cycles
Load after descriptors                               Sent to the tiles only after every earlier descriptor has started
Execute after a load into the bank it reads          Issued only after that load is written in every addressed tile
Load into a bank that an earlier Execute reads       Refused by the tile, data discarded, error code 7, if an earlier ExecuteStreaming or ExecuteMapping still reads the bank when the load header reaches the tile. A program loads such a bank after status_idle has risen behind that descriptor, or loads the other bank
Load into the other bank                             Written while the array computes
Egress credits exhausted or out_ready low            Drain beats wait in the stations, then the tiles hold their drains
Results of several tiles                             Interleaved beat by beat in tile order within one result packet
==================================================== ====================================================================

The throughput of a legal program depends only on its descriptors and on the
egress, never on data. Every tile holds on the same cycles.

A program must put an ExecuteStreaming between two ExecuteMapping
descriptors. A second mapping waits until the first is swapped in, and the
in-order issue then stops until reset.

6 Tile ports
============

The tile ports are listed in the table below. All pins are on the edge that
faces the spine. Every functional input is registered at the pin and every
output leaves a flop. ``clk``, ``scan_en`` and ``scan_mode`` are not
registered.

============ ===== ===== ==================================================================
Port         Dir   Width Function
============ ===== ===== ==================================================================
clk          in    1     Clock
rst_n        in    1     Synchronous reset from the top's reset pipeline, active low
desc_valid   in    1     Descriptor present
desc_data    in    64    Descriptor
desc_ready   out   3     Engine idle: [0] stream, [1] drain, [2] mapping
ld_valid     in    1     Load beat, taken whenever high
ld_first     in    1     The beat is a load header
ld_data      in    64    Load header or two data words, first word in [31:0]
ld_ready     out   1     At least 5 of the 8 load entries free
dr_valid     out   1     Drain beat, taken whenever high
dr_last      out   1     Last drain beat of a Write
dr_data      out   64    Two sums, first in [31:0]
dr_ready     in    1     The station can take the beats in flight
sts_idle     out   1     Engines idle, nothing in flight
sts_error    out   1     A load was refused (sticky)
scan_en      in    1     Scan shift enable
scan_mode    in    1     Scan test mode
scan_in      in    2     Scan chain inputs
scan_out     out   2     Scan chain outputs
============ ===== ===== ==================================================================

The load and drain ports take every beat whose valid is high. A sender
samples the ready flag through at most one register and sends only while it
is high. The tile holds load beats in a pin register and 8 entries behind it.
``ld_ready`` is high while at least 5 entries are free, a beat in the pin
register counting as taken, so the beats in flight when it falls are taken.
The station raises ``dr_ready`` only while its four-beat gather line can take
the beats it holds, every beat that the last two ready cycles can still bring,
and one more.

The tile load header holds the start row in bits [63:56], the word count in
bits [55:47], the bank in bit 1 and the target buffer in bit 0 (1 streaming).
Data beats follow. The load engine writes 32 bits per cycle.

``desc_ready`` bits are high while their engine is idle. The stream engine is
idle once its last read has been issued and no fill is running. The mapping
engine is idle when no fill is running and the last filled set has been
swapped in and has reached every PE row. The drain engine is idle once the
last drain beat of its Write has left the tile.
