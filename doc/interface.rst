Interface
=========

This note fixes what is seen at the pins, in the host stream and at the registers, and the digest that every adapter must compute. The bit-exact model in ``model/`` follows it, and the RTL follows the model. A constant that the RTL needs is declared once in ``rtl/pkg/ipd_pkg.sv``.

Digest
------

Every frame that is selected gives one record, unless it is sampled out ("Sampling"). The digest covers one contiguous byte range of the frame, the *digested string*. It starts at the innermost IP header and runs through that header's extension headers, the transport header and the first P bytes of transport payload. P is the prefix length of the frame's bank (0 to 256). Bits that a template clears are replaced by zero, so each header keeps its length.

The record carries two digests of the same string:

- CRC-32 as in the IEEE 802.3 FCS (reflected, polynomial 0x04C11DB7, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). The check value of the ASCII string ``123456789`` is 0xCBF43926.
- SipHash-2-4 with the 128-bit key of the frame's bank and a 64-bit result, as defined in "SipHash: a fast short-input PRF", section 2. The key bytes are k[0..15] and the string bytes are taken in frame order.

Parsing
~~~~~~~

Byte offsets count from the first byte of the destination address. The frame data end (``frame_end``) is the frame length less the 4 FCS bytes. The parser walks the stack from offset 0.

1. Ethernet header of 14 bytes. Up to two VLAN tags (TPID 0x8100 or 0x88A8, 4 bytes each) follow the source address. Then the EtherType decides: 0x0800 IPv4, 0x86DD IPv6, 0x8847 or 0x8848 MPLS, anything else is not IP.
2. MPLS. Up to four labels of 4 bytes. After the label with the bottom-of-stack bit, the first nibble decides: 4 is IPv4, 6 is IPv6, 0 is a pseudowire control word while the bank enables pseudowires (step 6), anything else is not IP.
3. IPv4. Version 4 and IHL of 5 or more, else not IP. The header is IHL × 4 bytes. The IP end is its start plus the total length. A fragment offset other than zero makes the packet a non-first fragment.
4. IPv6. Version 6, else not IP. The header is 40 bytes. The IP end is its start plus 40 plus the payload length, or ``frame_end`` when the payload length is zero. Up to two extension headers follow: hop-by-hop (0), routing (43), fragment (44, always 8 bytes) and destination options (60), each (hdr_ext_len + 1) × 8 bytes. A fragment header with a non-zero offset makes the packet a non-first fragment.
5. Transport, by the final next-header or protocol value: TCP (6, data offset × 4 bytes, at least 20), UDP (17, 8 bytes), ICMP (1, 8 bytes), ICMPv6 (58, 8 bytes). A TCP data offset below 5 is treated as an unknown transport. The tunnel protocols of step 6 (4, 41, 47, and 143 while enabled) are not transports.
6. Tunnels. Seven kinds are decapsulated, each one *level*. After a tunnel the parser starts again on the inner header. The last three are the carrier services, each enabled by one bit of bank word 0x007.

   - IP in IP: protocol 4 (inner IPv4) or 41 (inner IPv6), in IPv4 or IPv6.
   - GRE: protocol 47, version 0 and routing bit clear. The header is 4 bytes plus 4 for each of the checksum, key and sequence bits. The protocol type 0x0800 or 0x86DD gives an inner IP header, 0x6558 an inner Ethernet header (step 1, with its own two VLAN tags), 0x8847 or 0x8848 an MPLS stack while the bank enables MPLS over GRE (below), anything else leaves GRE as an unknown transport.
   - VXLAN: UDP with destination port equal to the bank's VXLAN port. The 8-byte UDP header and the 8-byte VXLAN header are followed by an inner Ethernet header (step 1).
   - GENEVE: UDP with destination port equal to the bank's GENEVE port, while the bank enables GENEVE (bank word 0x006). The VXLAN port is compared first, so a bank that gives both the same port decapsulates VXLAN only. The GENEVE header is 8 bytes plus Opt Len × 4 bytes of options (0 to 252). The version must be 0. Protocol type 0x6558 gives an inner Ethernet header (step 1, with its own two VLAN tags and four MPLS labels), and 0x0800 and 0x86DD an inner IP header. A header with another version or protocol type is not decapsulated, and the UDP header is then the transport as for any other port. The O and C bits, the VNI and the options are not examined.
   - Pseudowire (bank word 0x007 bit 0): after the bottom MPLS label, a first nibble of 0 is a 4-byte control word, followed by an inner Ethernet header (step 1, with its own two VLAN tags and four MPLS labels). The control word's other bits (flags, length, sequence number) are not examined. A nibble of 1 (associated channel) is not IP.
   - Ethernet over IP (bit 1): protocol or next header 143, in IPv4 or IPv6 and after up to two extension headers, gives an inner Ethernet header (step 1) right after the IP header. This is the layer-2 service of SRv6, usually behind a segment routing header.
   - MPLS over GRE (bit 2): GRE protocol type 0x8847 or 0x8848 gives an MPLS stack (step 2, with its own four labels), whose bottom label leads to IPv4, IPv6, or a pseudowire while bit 0 is set too. GENEVE defines no MPLS protocol type, so a GENEVE header with type 0x8847 or 0x8848 is not decapsulated.

   A non-first fragment is never decapsulated. A bank with word 0x007 at zero parses exactly as release 1.2 does.

The parser keeps the *innermost IP header*: the last IPv4 or IPv6 header it accepted. A header is accepted only if it ends at or before byte 256 of the frame and at or before ``frame_end``.

Exceptions
~~~~~~~~~~

Each exception sets its flag and changes the digested string as given here. Several can apply at once.

============= ======================================================================================================
Case          Digested string and flag
============= ======================================================================================================
Not IP        No IP header was accepted. The string is the ``min(64, frame_end - s)`` bytes from the offset ``s``
              where parsing stopped (the end of the Ethernet, VLAN or MPLS headers), unmasked. Flag NO_IP.
Too deep      A third VLAN tag, a fifth MPLS label, a third tunnel level, a third IPv6 extension header, or a header
              that would end past byte 256. Parsing stops there. If an IP header was accepted, its transport is
              treated as unknown from the point where parsing stopped. Otherwise the not-IP rule applies from that
              point. Flag TOO_DEEP.
Header cut    A header needed by the parse does not end within ``frame_end``. Parsing stops there, as for too deep.
              The string runs to ``frame_end`` at most. Flag HDR_TRUNC.
Fragment      Non-first fragment. No transport header is parsed, and the payload starts after the IP header and its
              extension headers. Flag FRAGMENT.
Unknown L4    No transport header is digested. The payload starts where parsing stopped. Flag NO_L4.
IP length     The IP end lies before the end of the digested headers. The headers are digested whole (within
              ``frame_end``) and the prefix is empty. Flag IPLEN_BAD.
Truncated     ``frame_end`` lies before the IP end. Flag TRUNCATED.
============= ======================================================================================================

The payload prefix length is ``max(0, min(P, ip_end - payload_start, frame_end - payload_start))``.

Parse details
~~~~~~~~~~~~~

The rules above leave some choices, which the model fixes as follows.

- ``frame_end`` is the END length, saturated at 16383, less 4, and never below zero.
- At each header the parser checks, in this order: the count limit (a third VLAN tag, fifth MPLS label or third extension header is too deep without being read), that the fixed part ends within 256 and within ``frame_end``, the identity fields (version, IHL, TCP data offset, GRE version, routing bit and type, GENEVE version and protocol type), and that the whole header ends within both bounds. A header that ends past 256 sets TOO_DEEP, and one that ends past ``frame_end`` sets HDR_TRUNC. Both can be set.
- The fixed parts are Ethernet 14 bytes, a VLAN tag with the type after it 6, an MPLS label 4 (and 1 more byte after the bottom label for the version nibble), IPv4 20, IPv6 40, an extension header 8, TCP 20, UDP, ICMP and ICMPv6 8, GRE 4, VXLAN 8 and GENEVE 8.
- The control word and the 14 bytes of the inner Ethernet header are checked together, as 18 bytes, at the control word. Protocol 143 checks the 14 bytes of its inner Ethernet header at the offset after the IP header. A GRE header with type 0x6558 is checked whole first, as any GRE header, and then the 14 bytes of its inner Ethernet header after it, so a cut GRE header that ends within byte 256 sets HDR_TRUNC alone. A GRE header with an MPLS type checks only itself, and each label after it is checked as in step 2.
- A third tunnel level is too deep. Each kind of tunnel checks the level at its own point:

  - IP in IP (protocols 4 and 41) checks it before any byte of the inner header is read, and protocol 143 after its enable bit and before its 14 bytes.
  - The control word checks the nibble's byte within both bounds, the nibble and the enable bit, then the level, then the 18 bytes.
  - GRE, of every type, checks its fixed part and identity fields (version, routing bit, type), then the level, then the whole GRE header. A GRE header with version 1 or the routing bit set at the third level is therefore an unknown transport with NO_L4 and without TOO_DEEP.
  - VXLAN and GENEVE check the level after the whole UDP header in front of them, so a cut UDP header there sets HDR_TRUNC alone.
- The not-IP offset ``s`` is the start of the header that was not accepted: a third or cut VLAN tag (offset 20 for a third tag), a fifth or cut MPLS label, or a cut or rejected IP header. After an unknown EtherType it is the byte after the EtherType, and after the bottom label with an unknown nibble the byte after that label. A cut or too-deep inner Ethernet header gives the start of the header that carried it (the control word, GRE, VXLAN or GENEVE header), so a pseudowire that is cut, too deep or not enabled gives the byte after the bottom label in every case. The not-IP string ignores P, and TRUNCATED and IPLEN_BAD are never set on it.
- The VLAN and MPLS limits apply to each Ethernet header, so an inner Ethernet header gets its own two tags and four labels, and the MPLS stack after a GRE header gets its own four labels. The extension header limit applies to each IPv6 header. Tunnel levels count per frame, so a pseudowire in a pseudowire is the second level and a third is too deep.
- When anything after the innermost accepted IP header fails (a cut, too-deep or unknown transport, or a tunnel that gives no accepted inner IP header), the payload starts right after that IP header and its accepted extension headers. Tunnel headers are never digested as headers, so ``header_bytes`` is always a multiple of 4.
- UDP to the bank's VXLAN port is always a tunnel, at every level, and the VXLAN flags are not checked.
- UDP to the enabled GENEVE port at the third level is too deep before its header is read, whatever its version or type. At the first two levels a GENEVE header is taken as UDP transport only when its fixed part is whole and its version or protocol type is refused. A cut or too-deep fixed part, or options that end past 256 or past ``frame_end``, leave no transport, as a cut VXLAN header does. A refused header with cut options is therefore plain UDP with TRUNCATED.
- TUNNEL1, TUNNEL2 and the tunnelled class bit give the level of the innermost accepted IP header.
- NO_L4 is set whenever the string holds no transport header, so FRAGMENT and NO_IP always come with NO_L4.
- ``ip_end``, IPLEN_BAD and TRUNCATED refer to the innermost IP header only. IPLEN_BAD is set when the IP end lies before the payload start.
- Extension headers follow IPv6 only, in any order, and may repeat. In IPv4, protocols 0, 43, 44 and 60 are unknown transports, as are other next-header values such as 50, 51 and 59. In a non-first fragment the headers end with the fragment header.
- The key protocol is the last protocol or next-header value read. Ports come only from a digested transport header, and for ICMP bits 15:0 of word 8 are zero. The VLAN and MPLS class bits are set if any tag or label was accepted anywhere in the frame.
- ICMP and ICMPv6 are recognised in either IP version. In GRE only the C, K and S bits add 4 bytes each. While the bank does not enable MPLS over GRE, a GRE header with type 0x8847 or 0x8848 is an unknown transport, and protocol 143 is an unknown transport while Ethernet over IP is off.
- Runts and frames with a bad FCS give no record. A digested frame has an empty string only where a not-IP walk stops exactly at ``frame_end``, which a pseudowire in a pseudowire reaches when the frame ends right after its second bottom label. Its CRC-32 is then 0x00000000 and its SipHash-2-4 that of the empty string.

GENEVE options and byte 256
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Long options push the inner headers towards byte 256, where the too-deep rule applies as for any other header. A GENEVE copy of a packet gives the digest of its plain or VXLAN copy only while its inner headers, transport header included, end within byte 256. Past that the copy is flagged TOO_DEEP and NO_L4 and its payload starts after the inner IP header, unmasked. Once the inner IP header itself ends past 256, the outer IP header is the innermost one. Host software must not expect equal digests beyond this limit.

Behind an untagged outer Ethernet header and an outer IPv4 header without options, the inner headers start at byte 50 + Opt Len × 4, and 20 bytes later behind an outer IPv6 header without extension headers. The table gives the largest option lengths in bytes for a 20-byte TCP header.

=========================== ============== ============== ============== ==============
Inner headers               Outer IPv4                    Outer IPv6
--------------------------- ----------------------------- -----------------------------
\                           digested whole inner IP kept  digested whole inner IP kept
=========================== ============== ============== ============== ==============
Ethernet, IPv4, TCP         152            172            132            152
Ethernet, IPv6, TCP         132            152            112            132
IPv4, TCP                   164            184            144            164
IPv6, TCP                   144            164            124            144
=========================== ============== ============== ============== ==============

Carrier services
~~~~~~~~~~~~~~~~

A customer's IP packet gives the digest of its plain copy in a pseudowire, in Ethernet over IP and in MPLS over GRE, at either level, while the inner headers, transport header included, end within byte 256. Tunnel headers are never digested when an inner IP header is accepted: the labels, the control word, the outer IPv6 header with its segment routing header, GRE and the inner Ethernet header are left out.

The services have two limits that host software must know.

- Bit 0 means that every Ethernet pseudowire of the deployment carries a control word. A pseudowire without one is not recognised as such. A customer frame whose destination address begins with nibble 0 (00:1B:21 or 01:00:5E, say) is then taken as a control word and an Ethernet header 4 bytes later. An untagged customer frame after a single label on an untagged outer header becomes not IP from byte 36 (the customer's bytes 16 and 17 taken as the EtherType), where release 1.2 gives not IP from byte 18. A customer frame with one VLAN tag has its own EtherType read in place of the tag's, so its IP header is found and digested, with TUNNEL1 set. A bank sets bit 0 only where the control word is used throughout.
- A customer frame that is not IP (an ARP, say) gives the not-IP string of its plain copy only in a pseudowire directly over MPLS on Ethernet, because no IP header is then accepted and the string starts after the innermost EtherType. The two strings are equal only where both copies hold 64 bytes after that EtherType, so a short ARP must carry its padding into the pseudowire. Behind an outer IP header (Ethernet over IP, MPLS over GRE, and VXLAN and GENEVE as in release 1.2) the outer IP header is the innermost accepted one, so such a frame is digested from the outer IP header, its extension headers included, and its digest changes at each segment endpoint.

The table gives the largest offset of the tunnel's own header (the control word, the inner Ethernet header of protocol 143, the GRE header with no optional fields and one label) at which the inner headers, with a 20-byte TCP header and no options, are digested whole, and at which the inner IP header is still kept. One byte further they are not.

=========================== ============== ============== =========================== ============== ==============
Pseudowire, control word at                                 MPLS over GRE, GRE header at
--------------------------------------------------------- ---------------------------------------------------------
Inner headers               digested whole inner IP kept  Inner headers               digested whole inner IP kept
=========================== ============== ============== =========================== ============== ==============
Ethernet, IPv4, TCP         198            218            label, IPv4, TCP            208            228
Ethernet, IPv6, TCP         178            198            label, IPv6, TCP            188            208
=========================== ============== ============== =========================== ============== ==============

The figures are bounds on the offset. A header behind an odd number of Ethernet headers starts 2 bytes past a word boundary, so a GRE header directly behind the outer Ethernet and IP headers reaches at most 206 and 186 (226 and 206 for the inner IP header kept). Ethernet over IP follows the pseudowire column plus 4 bytes, because its inner Ethernet header takes the place of the one after the control word: an inner Ethernet header at offset 202 or below is digested whole with IPv4 and TCP, and at 182 or below with IPv6 and TCP, and the inner IP header is kept at 222 and 202 or below. Behind an untagged outer Ethernet header, a control word lies at 14 + 4 × labels and a GRE header behind IPv4 without options at 34, so neither limit is reached at the first level. Behind an outer IPv6 header with a segment routing header of n segments (8 + 16n bytes) and no other extension header, the inner Ethernet header of protocol 143 starts at 62 + 16n. Inner IPv4 and TCP are then digested whole up to 8 segments, and inner IPv6 and TCP up to 7, and the inner IP header is kept up to 10 and 8 segments.

Templates
~~~~~~~~~

A template is a 512-bit mask over the first 64 bytes of one header type. A 1 keeps the bit and a 0 clears it. Bytes from 64 on are never masked, and the payload is never masked. Template word w (0 to 15) covers header bytes 4w to 4w + 3, with byte 4w in bits 31:24.

==== ========================== ==============================================================================
Type Header                     Default mask (cleared bytes, counted from the header start)
==== ========================== ==============================================================================
0    IPv4                       1 (DSCP and ECN), 8 (TTL), 10 and 11 (header checksum), 20 to 59 (options)
1    IPv6                       bits 3:0 of byte 0 and 7:4 of byte 1 (traffic class), 7 (hop limit)
2    IPv6 hop-by-hop options    none
3    IPv6 routing               none
4    IPv6 fragment              none
5    IPv6 destination options   none
6    TCP                        16 and 17 (checksum), 22 and 23 (MSS value of a SYN)
7    UDP                        6 and 7 (checksum)
8    ICMP                       2 and 3 (checksum)
9    ICMPv6                     2 and 3 (checksum)
10   reserved                   all ones
11   reserved                   all ones
12   reserved                   all ones
13   reserved                   all ones
14   reserved                   all ones
15   reserved                   all ones
==== ========================== ==============================================================================

The IPv4 options are cleared whole, because routers fill in the record route and timestamp options and move their pointers in flight. Two packets that differ only in their options therefore give the same digest.

Every header in the digested string is a multiple of 4 bytes long, so every 32-bit word of the gathered string up to the payload lies inside one header.

Rule key
~~~~~~~~

Rules match a 320-bit key taken from the innermost headers that are digested. Addresses are 128 bits. An IPv4 address is given in the IPv4-mapped form ``::ffff:a.b.c.d``. A field that the frame does not have is zero.

===== =========== ========================================================================================
Word  Bits        Field
===== =========== ========================================================================================
0-3   all         source address, word 0 holding the first four bytes, first byte in bits 31:24
4-7   all         destination address, in the same order
8     31:16       transport source port (ICMP and ICMPv6: type in 31:24, code in 23:16)
8     15:0        transport destination port
9     31:24       protocol: the final protocol or next-header value, 0 for not IP
9     23:16       class: bit 0 IPv6, bit 1 tunnelled, bit 2 VLAN tag seen, bit 3 MPLS seen, bit 4 fragment
                  (non-first), bit 5 not IP, bits 7:6 zero
9     15:0        zero
===== =========== ========================================================================================

Outer fields appear only as the class bits. A rule hits when it is enabled, its tap mask has the frame's tap, and ``(key & mask) == (value & mask)`` holds on all 320 bits. A frame is digested when its bank is valid and any of the 16 rules of that bank hits.

Frame word stream
-----------------

The speed bridge of each tap delivers 36-bit words to the core domain. Bits 35:34 give the kind.

==== ========= ===================================================================================================
Kind Name      Bits 31:0
==== ========= ===================================================================================================
01   START     timestamp of the SFD, low 32 bits of the timebase
00   DATA      four frame bytes, the first in bits 31:24, unused bytes of the last word zero
10   END       13:0 frame length in bytes, destination address to FCS, saturating at 16383; 16 FCS error;
               17 aborted (RX_ER, or the frame did not end cleanly); 18 runt; 27:20 frames dropped by the
               bridge since the previous END, saturating at 255
11   reserved  never written
==== ========= ===================================================================================================

Bits 33:32 and unused bits are zero. A frame of 64 bytes or more is START, its first 128 DATA words (512 bytes) and END. A shorter frame is a lone END with the runt bit set. A frame is written only if the FIFO has room for 130 words at its SFD, otherwise it is dropped whole and counted in the next END.

Record
------

A record is five 32-bit words. On the host link each word is sent as one bridge word, with bits 7:0 in byte 0, so the host reads it as a little-endian 32-bit integer.

Bits 31:28 of word 4 give the record type.

Digest record (type 0)
~~~~~~~~~~~~~~~~~~~~~~

==== ======= =================================================================================================
Word Bits    Field
==== ======= =================================================================================================
0    31:0    CRC-32 of the digested string
1    31:0    SipHash-2-4 result, bits 31:0
2    31:0    SipHash-2-4 result, bits 63:32
3    31:0    timestamp of the SFD, low 32 bits of the timebase (8 ns units)
4    31:28   0
4    27:25   tap
4    24      bank
4    23:14   flags (below)
4    13:0    frame length in bytes, saturating at 16383
==== ======= =================================================================================================

==== ========== ==============================================================================
Flag Name       Meaning
==== ========== ==============================================================================
0    IPV6       the innermost IP header is IPv6
1    TUNNEL1    at least one tunnel level was decapsulated
2    TUNNEL2    two tunnel levels were decapsulated
3    FRAGMENT   non-first fragment
4    NO_IP      no IP header accepted
5    TOO_DEEP   a parser limit was reached
6    HDR_TRUNC  the frame ends inside a header needed by the parse
7    TRUNCATED  the frame ends before the IP end
8    IPLEN_BAD  the IP end lies before the end of the digested headers
9    NO_L4      no transport header digested
==== ========== ==============================================================================

Timebase record (type 1)
~~~~~~~~~~~~~~~~~~~~~~~~

==== ======= ======================================================
Word Bits    Field
==== ======= ======================================================
0    31:0    timebase bits 31:0
1    15:0    timebase bits 47:32
1    31:16   zero
2    31:0    zero
3    31:0    timebase bits 31:0
4    31:28   1
4    27:0    zero
==== ======= ======================================================

The timebase is a 48-bit count of 8 ns ticks of the 125 MHz time clock. It runs from power-up and is never cleared, loaded or steered. A timebase record is written after every core reset, ahead of the first digest record, and then whenever TIMEBASE_INTERVAL ticks have passed since the last one. A new interval applies at once. A timebase record that falls due while records are being dropped stays due, and it is written right after the drop record ("Record merge"). The host extends a 32-bit timestamp ``t`` to the value nearest the time T of the closest timebase record, ``T + ((t - T) mod 2^32)`` taken as a signed 32-bit difference, which is exact while records lie within 2^31 ticks (17 s) of that record.

Drop record (type 2)
~~~~~~~~~~~~~~~~~~~~

==== ======= ===========================================================================
Word Bits    Field
==== ======= ===========================================================================
0    31:0    records dropped for taps 0 to 3, 8 bits each, tap 0 in 7:0, saturating
1    31:0    records dropped for taps 4 to 7, in the same order
2    31:0    total records dropped in this gap
3    31:0    timebase bits 31:0 when the drop record is written
4    31:28   2
4    27:0    zero
==== ======= ===========================================================================

When the record FIFO is full, every further digest record is dropped and counted. Storing resumes only once DROP_RESUME entries are free. The first entry written then is one drop record with the counts of the gap. One entry is always kept free for the drop record. The merge also takes its writes of the last four cycles off the free count, because the FIFO may show a write that late (the hand-off note, port rec_free). The image's record FIFO shows each write at the next edge, so drops start with up to three entries free beside the one kept, 2 to 4 in all. DROP_RESUME is used within 4 to 2,048 (RECORD_FIFO_DEPTH). Timebase and PPS records are never dropped. They wait in their own slots of the merge.

PPS record (type 3)
~~~~~~~~~~~~~~~~~~~

==== ======= ======================================================================================
Word Bits    Field
==== ======= ======================================================================================
0    31:0    accepted-edge count, counted from power-up and including this edge
1    15:0    capture bits 47:32
1    31:16   zero
2    31:0    ticks since the previous accepted edge, zero for the first edge after power-up or a
             PPS timeout
3    31:0    capture bits 31:0
4    31:28   3
4    27:0    zero
==== ======= ======================================================================================

Each PPS edge that the time side accepts gives one PPS record ("PPS input"). The capture is the timebase value at the filtered edge, so the record carries its own time in word 3 like every other record, and the host extends it in the same way. The accepted-edge count wraps at 2^32. A gap in it shows that an accepted edge gave no record, because its record was still crossing to the core when the next edge came or was lost to a core reset.

Record merge
~~~~~~~~~~~~

The merge writes one entry a clk_core cycle into the record FIFO. Its requesters are the records of taps 0 to 7, the timebase record and the PPS record, served in that order as a round robin that starts after the last one served. Each holds one record, and a tap's record waits in the engine's record register.

- While records flow, a record waits for at most the nine other requesters, 9 cycles.
- After a drop record the round robin starts again at the timebase record. A timebase or PPS record that is due when the drop record is written is therefore the second or third entry after it, for every DROP_RESUME from 4 to 2,048, because the FIFO has at least three free entries for the drop record and the two that follow. A tap's record can then wait for the drop record, the timebase record, the PPS record and seven taps, 10 cycles, which is the worst wait of a tap.
- After a core reset the first entry is a timebase record. A PPS record that arrives before it waits behind it.

The specification derives the swap spacing from this worst wait ("Swap spacing").

Host link
---------

The host port is a 32-bit synchronous USB FIFO bridge. The bridge drives CLK at 100 MHz, and every signal is sampled on its rising edge.

============= ===== ========= ===================================================================
Pin           Dir   Standard  Use
============= ===== ========= ===================================================================
BR_CLK        in    LVCMOS33  bridge clock, 100 MHz
BR_DATA[31:0] inout LVCMOS33  data
BR_BE[3:0]    inout LVCMOS33  byte enables, driven to 1111 on writes
BR_TXE_N      in    LVCMOS33  low when the bridge accepts a word from the image
BR_RXF_N      in    LVCMOS33  low when the bridge holds a word for the image
BR_WR_N       out   LVCMOS33  low to write
BR_RD_N       out   LVCMOS33  low to read
BR_OE_N       out   LVCMOS33  low to let the bridge drive DATA and BE
BR_SIWU_N     out   LVCMOS33  held high
BR_RESET_N    out   LVCMOS33  bridge reset, follows RESET_N
============= ===== ========= ===================================================================

A word moves upstream on every rising edge at which WR_N and TXE_N are both low. A word moves downstream on every rising edge at which OE_N, RD_N and RXF_N are all low. The image lowers OE_N at least one cycle before RD_N, drives DATA only while OE_N is high, and never reads and writes in the same cycle.

The image captures every bridge input in an I/O cell and launches every output from one, so it sees TXE_N and RXF_N two edges after the bridge drives them and cannot stop a write on the edge at which TXE_N rises. It therefore never lowers WR_N on an edge at which TXE_N is high, nor RD_N on an edge at which RXF_N is high, and it relies on two properties of a bridge of this class (assumed):

- TXE_N falls only when the bridge can take a block of 64 words (UPSTREAM_BLOCK), and it stays low until those 64 words have been written. After the last word of a block the bridge either keeps TXE_N low for a new block of 64 or raises it.
- RXF_N falls only when the bridge holds a word for the image, and it stays low until that word is read. After the read it stays low only if another word is waiting.

The image counts its own writes. It starts a block only when it has no words left of the previous block and TXE_N was low at an edge after its last write, and then writes at most 64 words. It reads one word for each edge at which RXF_N was low after its previous read. The block count and the pin stage are reset only with the board, because they follow the state of the bridge, which a bridge-domain reset of the image does not reset. Upstream the block rule costs a pause of at most four cycles every 64 words, so the image can write up to 94 % of the 400 MB/s of the pins. Downstream the pin stage takes at most one word in four cycles (100 MB/s), the rate at which it reads the words of an unknown opcode. Each word of a write or read command is one register access through the four-phase register crossing, answered before the next, so command words run at about 26 bridge cycles each, about 15 MB/s. A bank load of 1,024 words takes about 265 µs, and a read of 4,096 words is answered about 1.1 ms after its command.

Upstream messages
~~~~~~~~~~~~~~~~~

Everything upstream is a message: a header word and ``length`` payload words.

======= =====================================================
Bits    Field
======= =====================================================
31:24   sync, 0xA5
23:20   kind: 0 records, 1 read response, 2 trace data
19:16   status: of a read response 0 done, 1 refused; of trace data 1 on the last message of a readback, else 0
15:0    payload length in words
======= =====================================================

A records message holds 1 to 16 whole records (5 to 80 words). A read response holds the address of the first word, then the words read. A trace data message holds the trace word address of its first word in bits 23:0 of its first payload word, then 1 to 64 trace words in order (2 to 65 payload words).
Order of upstream messages
~~~~~~~~~~~~~~~~~~~~~~~~~~

Records go first. A read response or a trace data message is sent only when no record is waiting, or after at most 16 records messages in a row. When a read response and a trace data message both wait, they take turns, and the one that did not go last goes first. While a read response or trace data message waits, a records message carries the records staged at its start, 1 to 16, so beside a readback the records messages are often shorter than 16 records. A message is never cut by another.

- A register read is answered after the message in progress and at most 16 records messages, 1,296 words or 17.3 µs at the assumed 300 MB/s of the host, counted from the access of its last word. While a readback runs, a trace data message may take its turn first, and the response then waits for at most 32 records messages and one trace data message, 2,658 words or 35.4 µs. Host software must allow for this latency under full record load (release 1.1 sent at most 4 records messages in a row, 4.3 and 9.5 µs). Reads queued back to back are answered in order, and each bound counts from the response before it, so the fourth of four queued reads can wait four times as long.
- Beside a readback, 16 full records messages for each trace data message of 66 words leave records 95.2% of the link, 14.10 million records a second, more than eight taps of minimum frames give at an 8-byte gap with the SFD alone (13.70 million). A readback therefore does not make records drop at any legal gap, as long as the host takes the link at the assumed rate.
- A readback under full record load takes longer than alone. A whole capture takes 0.12 s with no records, 1.65 s beside minimum frames at an 8-byte gap with the SFD alone on all eight taps, and 2.38 s at most, when every records message is full.
- A read response of 4,096 words holds records back for 54.6 µs, about 750 records at the highest record rate, which the record FIFO holds. Long reads queued back to back under full record load take the link from records, one 4,098-word response for every 16 records messages, so the record FIFO fills and drops records. Host software should not poll with long reads under full record load.

The specification derives these figures ("Host link share").

Downstream commands
~~~~~~~~~~~~~~~~~~~

======= ===========================================
Bits    Field
======= ===========================================
31:28   opcode: 1 write, 2 read
27:16   word count less one (1 to 4096 words)
15:0    first word address
======= ===========================================

A write is followed by its data words, written to consecutive addresses. A read returns one read response. Commands are carried out in the order received. A word with any other opcode is discarded alone. No response is sent for a write. While the core domain is in reset the host port reads no downstream word, so commands wait in the bridge. A bridge-domain reset loses a command that was half received, and the words of it still in the bridge would be read as commands, so the host flushes its side of the bridge whenever it resets the bridge domain.

Registers
---------

Addresses are word addresses. Reads of unlisted addresses return 0 and writes to them are ignored.

======= ================== ====== ============ ===============================================================
Address Name               Access Reset        Contents
======= ================== ====== ============ ===============================================================
0x0000  ID                 RO     0x49504430   ASCII "IPD0"
0x0001  VERSION            RO     0x00010004   interface version 1.4
0x0002  SWAP               WO     0            write bit 0 set to request a bank swap
0x0003  STATUS             RO     below        0 active bank; 1 active bank valid; 2 swap pending; 3 shadow bank
                                               loaded; 4 refused (sticky); 5 record FIFO in overflow;
                                               6 swap spacing running; 7 PPS lost; 15:8 tap link up;
                                               23:16 tap receive domain in reset;
                                               31:24 engine clock running (gate of engine n open)
0x0004  STATUS_CLEAR       W1C    0            bit 4 clears the refused flag
0x0005  TIMEBASE_INTERVAL  RW     0x01000000   ticks between timebase records, 2^10 to 2^30
0x0006  DROP_RESUME        RW     512          free record FIFO entries needed to resume after an overflow,
                                               4 to 2,048
0x0007  RECORD_FIFO_DEPTH  RO     2048         record FIFO entries
0x0008  RESET              WO     0            write 1 to pulse a domain reset: bit 0 core, bit 1 time logic,
                                               bit 2 bridge, bits 15:8 tap receive domains
0x0009  TAP_ENABLE         RW     0x000000FF   bit n enables tap n; bits 31:8 read as 0
0x0010  TIME_LO            RO     n/a          timebase bits 31:0, sampled when TIME_LO is read
0x0011  TIME_HI            RO     n/a          timebase bits 47:32 of that sample
0x0012  PPS_CAPTURE_LO     RO     0            capture bits 31:0 of the last PPS record that the merge took
0x0013  PPS_CAPTURE_HI     RO     0            capture bits 47:32, latched when PPS_CAPTURE_LO is read
0x0014  PPS_PERIOD         RW     125000000    expected ticks between PPS edges, 2^12 to 2^30
0x0015  PPS_WINDOW         RW     12500        ticks either side of PPS_PERIOD in which an edge is accepted,
                                               2^4 to 2^28
0x0016  PPS_TIMEOUT        RW     137500000    ticks without an accepted edge that set PPS lost, 2^12 to 2^31
0x0017  PPS_EDGES          RO     n/a          accepted PPS edges since power-up
0x0018  PPS_REFUSED        RO     n/a          refused PPS edges since power-up
0x0020  TRACE              mixed  below        16 trace capture registers, 0x0020 to 0x002F
0x0100  TAP_COUNTERS       RO     0            16 words per tap, tap n at 0x0100 + 16n (below)
0x1000  BANK               RW     undefined    the shadow bank, 1024 words (below)
======= ================== ====== ============ ===============================================================

Tap counters
~~~~~~~~~~~~

Each tap has these counters, cleared by a core reset and wrapping at 2^32. Reading BYTES_LO latches BYTES_HI. A read that meets an increment in the same cycle returns the value before or after it, never a torn value.

====== ================== ================================================================
Offset Name               Counts
====== ================== ================================================================
0      FRAMES             every frame passed to the engine, runts and errored frames included
1      BYTES_LO           bytes of every frame counted in FRAMES, bits 31:0
2      BYTES_HI           bits 63:32, as latched by the last BYTES_LO read
3      DIGESTED           frames that gave a digest record (stored or dropped later)
4      NOT_SELECTED       frames with no rule hit or no valid bank
5      FCS_ERRORS         frames with a bad FCS
6      ABORTED            frames with RX_ER, or cut by a link down or a receive reset
7      RUNTS              frames shorter than 64 bytes
8      PARSER_EXCEPTIONS  frames counted in DIGESTED with TOO_DEEP or HDR_TRUNC
9      RECORDS_DROPPED    digest records dropped at the record FIFO
10     BRIDGE_DROPS       frames dropped whole by a full speed-bridge FIFO
11     LINK_DOWN          link-down events from the clock monitor
12     DISABLED           frames dropped whole because their tap was disabled, a lone END
                          (runt) counted as one frame
13     SAMPLED_OUT        selected frames that gave no record because of sampling ("Sampling")
====== ================== ================================================================

Each frame that reaches the core is counted either in FRAMES, BYTES and exactly one of DIGESTED, NOT_SELECTED, SAMPLED_OUT, FCS_ERRORS, ABORTED and RUNTS, or, if it was dropped because its tap was disabled, in DISABLED alone. An END with several error bits is counted in the first of RUNTS, ABORTED and FCS_ERRORS, and an END without a START counts as a runt. The bridge drops carried by the END of a frame dropped for a disabled tap are still added to BRIDGE_DROPS.

Tap enable
~~~~~~~~~~

A disabled tap still receives, and its frames are dropped whole in the core domain, ahead of its engine. A disable or an enable takes effect at the next frame boundary of the tap:

- a frame whose START reached the engine before a disable runs to its END and is digested or counted as usual,
- after an enable, the rest of a frame that is being dropped is dropped, and the next START goes to the engine.

The engine of a tap that is disabled, down or has its receive domain in reset stops its clock once it has nothing left to do, and STATUS bit 24 + n shows whether engine n runs. A stopped engine gives no record. Its counters keep their values and can be read, and LINK_DOWN and DISABLED go on counting.

A core reset sets TAP_ENABLE to 0xFF and starts every engine clock, so STATUS bits 31:24 read 1 during the reset. An engine whose tap is disabled, down or in reset stops on the second core clock edge after the reset ends. The taps are down after a core reset until they relink, so bits 31:24 then read 0 until each tap comes up. TAP_ENABLE keeps its value through a reset of a tap's receive domain.

Configuration bank
~~~~~~~~~~~~~~~~~~

Offsets are from 0x1000.

=============== =============================================================================================
Offset          Contents
=============== =============================================================================================
0x000 - 0x003   key: word i holds k[4i] to k[4i+3], k[4i] in bits 7:0
0x004           prefix length P, 0 to 256; a larger value is stored as 256
0x005           VXLAN UDP port in bits 15:0
0x006           GENEVE UDP port in bits 15:0, GENEVE enable in bit 16, bits 31:17 written as zero
0x007           carrier services: bit 0 pseudowire, bit 1 Ethernet over IP, bit 2 MPLS over GRE, bits 31:3
                written as zero
0x008           sampling threshold T ("Sampling"), 0 keeps every selected frame
0x009 - 0x0FF   reserved, written as zero
0x100 - 0x2FF   rules: rule r at 0x100 + 32r, words 0-9 value, words 10-19 mask, word 20 control
                (bits 7:0 tap mask, bit 30 exempt from sampling, bit 31 enable), words 21-31 reserved
0x300 - 0x3FF   templates: type t at 0x300 + 16t, word w as in the template section
=============== =============================================================================================

A core reset marks both banks invalid and not loaded, because the bank memories have no defined contents after reset. The shadow bank becomes *loaded* after one write command that starts at 0x1000 with a count of 1024. Writes of fewer words change the shadow bank but do not make it loaded. The default configuration is the one the model exports (``ipd.config.default_bank`` in the model): default templates, VXLAN port 4789, GENEVE off (word 0x006 zero), carrier services off (word 0x007 zero), sampling off (word 0x008 zero), P = 64, and one enabled rule with a zero mask on every tap, not exempt.

Sampling
~~~~~~~~

A frame that a rule selects gives a record only if bits 63:32 of its SipHash-2-4 result, record word 2, are at least the threshold T of bank word 0x008, or if it is exempt. A frame is exempt if any enabled rule that hit it on its tap has bit 30 of its control word set. A selected frame that fails the test is counted in SAMPLED_OUT and gives no record. Because the test reads only the digest and the bank, every adapter with the same bank keeps the same packets on every tap, and the copies of one packet on different taps are kept or sampled out together.

- T = 0 keeps every selected frame. Each step of T samples out 2^-32 of the selected frames that are not exempt, so the kept fraction is 1 - T / 2^32.
- Every kept record that is not exempt has word 2 at or above T, which raises the chance that two kept records collide. The specification gives the collision figures of kept records ("Collision figures").
- T is a word of the frame's bank, so a swap changes it at a frame boundary as it changes the key. Each frame is tested with the T of the bank that it took at its START word.

Settings of a deployment
~~~~~~~~~~~~~~~~~~~~~~~~

A release 1.0 bank writes words 0x006 to 0x008 and rule control bit 30 as zero, a release 1.1 or 1.2 bank words 0x007 and 0x008 and bit 30, and a release 1.3 bank word 0x008 and bit 30, so each gives exactly the records of its own release. Enabling GENEVE or a carrier service changes the digest of every frame that it decapsulates, because the inner headers are then digested in place of the outer ones, and a threshold or an exemption changes which frames give records. Words 0x006 to 0x008 and the exemption bits are therefore settings of the whole deployment, like the key:

- every adapter whose records are compared must hold the same words 0x006 to 0x008 and the same exemption bits on rules that select the same frames,
- host software enables GENEVE only where every adapter reads VERSION 0x00010001 (1.1) or later, a carrier service only where every adapter reads 0x00010003 (1.3) or later, and sampling or an exemption only where every adapter reads 0x00010004 (1.4) or later.

The bitstream USERCODE carries the VERSION value, 0x00010004 (65540) for release 1.4, so an image can be checked before it is loaded.

Swap
~~~~

A write of 1 to SWAP makes the shadow bank active and valid, and the active bank the shadow, provided that the shadow bank is loaded, no swap is pending and the swap spacing has run out. Otherwise the request is refused, STATUS bit 4 is set and nothing else changes. From the swap on, each frame is tagged with the new bank at its START word, and frames already tagged keep their bank to the record. STATUS bit 2 stays set until no frame tagged with the old bank is left in any engine. Writes to the bank space while the swap is pending are refused, not stored, and set STATUS bit 4.

The swap spacing runs for 8,192 core cycles (164 µs) from the clk_core edge at which the previous swap cleared, that is at which STATUS bit 2 fell. A swap is taken only if the edge that accepts it comes at least 8,192 edges after that one. STATUS bit 6 shows the spacing. A STATUS read accepted at an edge shows bit 6 set exactly when a swap accepted at that edge would be refused for the spacing, which is at each of the 8,191 edges after the one at which bit 2 fell. A swap accepted at the first edge at which bit 6 reads 0 is taken. A swap during the spacing is refused like any other and sets STATUS bit 4, because a write gives no response. Bank writes during the spacing are stored as usual, because no frame uses the shadow bank then. A host that swaps again soon after a swap therefore reads STATUS until bits 2 and 6 are clear, writes SWAP, and reads STATUS bits 0 and 4 to see whether the swap was taken. The spacing keeps the rule broadcast from alternating the banks for more than about 9% of the time, which the engines need at 8-byte gaps (specification, "Swap spacing"). No spacing runs after a core reset, so bit 6 reads 0 and the first swap after the bank load is taken at once.

While a swap is pending the rule broadcast alternates the two banks, 16 rules each, and a match then takes up to 33 core cycles instead of 17. Records, flags and counters are the same as without the swap, and only the time at which a record leaves changes.

While the active bank is not valid, frames are counted as NOT_SELECTED and give no record.

Ordering
~~~~~~~~

- Records from two taps ready in the same cycle are both stored, and their order in the stream is free. The records of one tap leave in frame order.
- A register write and a swap request cannot meet, because commands are carried out one at a time in the order received.
- A counter read that meets an increment returns either value.
- A frame whose START word and a swap meet in the same core cycle takes the bank that was active before the swap.
- A swap request during the swap spacing, or while a swap is pending, is refused and sets STATUS bit 4. The active bank, the frames in flight and the rule broadcast are not changed.
- A swap that is taken while frames are in flight leaves frames of both banks in the engines: in the reorder slots, the hold register, rule match, the gather and the record register. Each frame keeps the bank it took at its START to its record, with that bank's rules, templates, key, P and ports. Rule match finds the rules of either bank, because the broadcast alternates the banks until the last frame of the old bank has left, and no engine waits for the swap.
- A bank write while a swap is pending is refused and sets STATUS bit 4. A bank write during the swap spacing is stored.
- A frame whose START word meets a TAP_ENABLE write in the same core cycle is passed or dropped by the value before the write.

PPS input
---------

The PPS pin takes the pulse-per-second output of a time source. Each adapter captures the rising edges of the pulse against its own timebase and sends them as PPS records, and host software maps every timestamp onto the seconds of the source ("Alignment"). The timebase itself is never steered.

Capture
~~~~~~~

The pin is brought into clk_time by a two-flop synchronizer and then filtered. The filtered level follows the synchronized input only after the input has been sampled at its new level on 16 consecutive ticks (PPS_FILTER). A pulse or a gap shorter than 15 ticks (120 ns) is therefore never seen, one of 17 ticks or more always is, and one in between is seen or not depending on its phase. The capture is the timebase value in the tick in which the filter passes the rising edge, which is 16 ticks after the value that the first clk_time edge to sample the pin high leaves in the timebase.

Both latencies below are referred to the pins. Host software subtracts them before it compares a capture with a timestamp.

=============== ============ ========================================================================================
Constant        Value        Meaning
=============== ============ ========================================================================================
PPS_LATENCY     16.5 ticks   a PPS rising edge that reaches the pin at timebase value x is captured as x + 16 to
                             x + 17, 16.5 on average
TAP_LATENCY     -1.5 ticks   the SFD timestamp of a frame is the timebase value at the rising RXC edge that follows
                             the SFD byte at the pins, less 1 to 2 ticks, 1.5 on average
=============== ============ ========================================================================================

Acceptance
~~~~~~~~~~

The time side keeps the ticks since the last accepted edge. A filtered edge is accepted or refused as follows:

- While PPS is lost, the edge is accepted. PPS is lost from power-up until the first accepted edge, and again once PPS_TIMEOUT ticks have passed without an accepted edge.
- Otherwise the edge is accepted only if it comes within PPS_WINDOW ticks either side of PPS_PERIOD ticks after the last accepted edge, both ends included, and refused if not. The window's lower end is zero if PPS_WINDOW exceeds PPS_PERIOD. An edge that comes PPS_TIMEOUT ticks or more after the last accepted edge is accepted as if PPS were lost.

An accepted edge clears PPS lost (STATUS bit 7) and counts in PPS_EDGES, and a refused edge counts in PPS_REFUSED. Both counts run from power-up and wrap at 2^32. The defaults suit a 1 s source on a timebase within ±100 ppm: a window of 100 µs and a timeout of 1.1 s. A glitch that outlasts the filter between two true edges is refused, and so is the true edge after it only if the glitch was accepted, which it cannot be while an edge is expected.

PPS_PERIOD, PPS_WINDOW and PPS_TIMEOUT are written on clk_core and used on clk_time. The register unit sends all three together to the time side as held data with a handshake, after every write to one of them and after every core reset, and the time side starts to use the new set on one tick, so an edge is judged with either the old set or the new one, never a mix. A write is taken by the time side within 12 core cycles when no other transfer is open. Writes are clamped to the ranges of the register table, and reads return the clamped value. Each crossing is safe at every setting, because the limits cross whole and the counts change at most once in 32 ticks, twice the filter. The floors keep the handshake of a record, which frees the time side about 0.2 µs after the edge while the merge slot is empty, well inside the shortest period, so a source at a period of 2^12 ticks (32.8 µs) with a window below half of it gives a record for every accepted edge while records flow. A testbench can therefore run the PPS at a short period.

Records and registers
~~~~~~~~~~~~~~~~~~~~~

Each accepted edge gives one PPS record ("PPS record (type 3)"). The capture, the ticks since the previous accepted edge and the edge count cross from clk_time to clk_core as held data with a handshake, and the merge takes them into its PPS slot only while the slot is empty. An accepted edge that comes while the previous record is still crossing or waiting for the slot gives no record, and the host sees a gap in the edge count. A PPS record is never dropped by a full record FIFO. It waits in its slot and is written after the drop record ("Record merge").

PPS_CAPTURE_LO returns bits 31:0 of the capture of the last PPS record that the merge took since the last core reset, 0 before the first, and a read of it latches bits 47:32 into PPS_CAPTURE_HI, as TIME_LO does. PPS_EDGES and PPS_REFUSED cross to clk_core as Gray counts and are at most four core cycles old when read. STATUS bit 7 crosses on two flops. In the first two core cycles after a core reset all three read as zero, before the host port can read them.

Resets
~~~~~~

The PPS path runs on clk_time under the power-on reset, like the timebase.

====================== ================================================================================================
Reset                  Effect on the PPS path
====================== ================================================================================================
Power-on               Everything is cleared: PPS is lost, both counts are zero and the time side uses the default
                       limits.
Time logic             None. The timebase, the capture, the acceptance state, the counts and the time side of both
                       crossings run on. An edge in the first tick after a time reset ends is judged as any other.
Core                   The limit registers return to their defaults, and the register unit sends them to the time
                       side, which keeps its last set until they arrive. PPS_CAPTURE_LO and PPS_CAPTURE_HI read 0.
                       A PPS record waiting in the merge slot is lost, and the edge count, which is not reset, shows
                       the gap in the next PPS record. A record whose handshake is still open when the reset ends is
                       taken after it. After the reset the first PPS record follows the first timebase record.
====================== ================================================================================================

Alignment
~~~~~~~~~

Host software maps each timestamp onto the seconds of the PPS source with the PPS records of the same adapter. The model's ``ipd.align`` module is the reference.

1. Extend every timestamp and capture to 48 bits, and refer both to the pins: an edge at ``E = capture - PPS_LATENCY`` and a frame at ``x = timestamp - TAP_LATENCY``.
2. For each pair of consecutive accepted edges, the number of seconds between them is ``n = round((E2 - E1) / N)``, where N is the nominal ticks of one period, 125,000,000 for a 1 s source. An interval with n = 0, or whose length differs from n × N by more than n × PPS_WINDOW, is not used, and the times in it are not aligned, but its n still counts, so later edges keep their seconds. A missed or refused pulse therefore never shifts the count. Captures are unwrapped in order across the 48-bit wrap, and records that span more than 2^48 ticks (26 days) are aligned in parts.
3. The first accepted edge is second 0, and each later edge adds its n. A time x between edges E1 and E2 is at ``S1 + n × (x - E1) / (E2 - E1)`` seconds, where S1 is the second of E1. A time on an edge belongs to the interval that ends there.
4. A time in an interval of more than one second is marked as held over, because the oscillator may have drifted unseen within it, and no bound is promised for it. A time before the first or after the last accepted edge is extrapolated at the rate of the nearest interval and also marked as held over, if that interval is used, and is not aligned otherwise.

The PPS records name each second only relative to the first accepted edge. Host software labels one edge with its UTC second from another source, for example the time source's own message. With one PPS source wired to both, frames that reach the taps of two adapters at the same instant get aligned times within 50 ns of each other, outside held-over intervals, provided that the board meets its PPS terms ("Time alignment" in the specification, and the board note).

Trace capture
-------------

Each engine drives a 48-bit probe bus, registered at the engine, that shows what the engine did in each core cycle. The trace capture takes the probe of one engine on every core cycle. Before the trigger, samples go into a ring of 8192 entries in block RAM. The sample at which the trigger is taken, and those after it, go to the SDRAM. The ring is frozen at the trigger, so a capture holds up to 8192 samples before the trigger and up to 5,592,405 samples from it on (the 32 MiB of the SDRAM, 111.8 ms).

Probe bus
~~~~~~~~~

===== ============================================================================================
Bits  Field
===== ============================================================================================
47:44 cycle count of the engine, modulo 16, incremented every core cycle from the core reset
43    a digest record of this tap was dropped at the record FIFO
42    the engine passed a digest record to the merge
41    frame error: the END word of a runt, aborted or FCS-error frame was taken
40    rule decision for a frame, no rule hit
39    rule decision for a frame, at least one rule hit
38:35 number of the lowest rule that hit, with bit 39, else 0
34    a frame word was taken at the engine input
33:32 kind of the taken word, as in the frame word stream, 0 when no word was taken
31:0  bits 31:0 of the taken word, 0 when no word was taken
===== ============================================================================================

The fields of one sample need not belong to one frame, because each bit shows its own pipeline stage. A frame of 64 bytes or more shows its START, DATA and END words in order. A frame that can give a record (no FCS error, not aborted, a valid bank at its START) then shows one rule decision and, on a hit that is not sampled out, one record. A runt shows only its END word. The record drop bit follows the record by the depth of the merge pipeline. Consecutive samples of a capture differ by one in bits 47:44, so a lost sample shows. An engine whose clock is stopped shows the sample of an idle engine, with every bit but the cycle count at zero, and its cycle count goes on stepping.

Triggers
~~~~~~~~

A capture is armed by a write to TRACE_CONTROL with ARM set. It takes samples into the ring until a trigger is taken. A trigger is taken on the first sample at which the ring holds at least PRE_DEPTH samples of this capture and one of the enabled sources is true:

- the host: FORCE written to TRACE_CONTROL, at ARM or later,
- a pattern: ``(sample XOR TRIGGER_VALUE) AND TRIGGER_MASK`` is zero, with PATTERN set,
- the record FIFO: it started dropping records in the cycle of the sample, with INPUT set.

For example, a hit of rule 5 is bits 39 and 38:35 masked with value 1 and 5, a frame error is bit 41, and a record drop of the selected tap is bit 43. The trigger sample is the first post-trigger sample. A capture ends when POST_DEPTH post-trigger samples are stored, when the host writes STOP, or when a post-trigger sample finds the SDRAM write FIFO full. The last case sets OVERFLOW, and the samples stored before it stay valid. A capture that is stopped before its trigger stores no post-trigger sample.

Registers
~~~~~~~~~

Offsets are from 0x0020. Every trace register is in the core domain except TRACE_MEMORY, which is sampled from the time domain.

====== ================== ====== ========== ==========================================================================
Offset Name               Access Reset      Contents
====== ================== ====== ========== ==========================================================================
0x0    TRACE_CONTROL      RW     0          write 1 to: 0 ARM, 1 STOP, 2 FORCE (these read as 0); 4 PATTERN enable,
                                            5 INPUT enable, 10:8 engine selected
0x1    TRACE_STATUS       RO     0          0 armed or capturing, 1 triggered, 2 done, 3 OVERFLOW, 4 readback
                                            running, 5 refused (sticky)
0x1    TRACE_STATUS       W1C               bit 5 clears the refused flag
0x2    TRIGGER_MASK_LO    RW     0          mask bits 31:0
0x3    TRIGGER_MASK_HI    RW     0          mask bits 47:32 in 15:0
0x4    TRIGGER_VALUE_LO   RW     0          value bits 31:0
0x5    TRIGGER_VALUE_HI   RW     0          value bits 47:32 in 15:0
0x6    POST_DEPTH         RW     5592405    post-trigger samples, 0 to 5,592,405; a larger value is stored as the limit
0x7    POST_COUNT         RO     0          post-trigger samples stored by the last capture
0x8    PRE_COUNT          RO     0          ring samples taken before the trigger, saturating at 8192
0x9    READ_ADDRESS       RW     0          first trace word of a readback, bits 23:0
0xA    READ_COUNT         RW     0          words to read back, bits 23:0; a non-zero write starts the readback
0xB    FIFO_PEAK          RO     0          most SDRAM write FIFO entries in use during the last capture
0xC    PRE_DEPTH          RW     0          ring samples needed before a trigger is taken, 0 to 8192; a larger value
                                            is stored as 8192
0xD    TRACE_MEMORY       RO     0          below
====== ================== ====== ========== ==========================================================================

ARM is refused while a capture or a readback runs, and a readback request while a capture runs or a readback is not finished. A refused request sets the refused flag and changes nothing, not even the other fields of the TRACE_CONTROL or READ_COUNT write that carried it. STOP also withdraws an ARM that still waits for the SDRAM. ARM clears triggered, done and OVERFLOW, and the capture starts once the SDRAM is initialized and trained. A new engine selection reaches the sample after the three stages of the probe mux, and ARM waits for it, so every sample of a capture comes from the engine selected at ARM. Changes to PATTERN, INPUT, the trigger registers and PRE_DEPTH apply from the next sample.

======= ==============================================================================================
Bits    TRACE_MEMORY
======= ==============================================================================================
0       SDRAM initialized and read clock trained
1       training failed: fewer than five phases passed in a row, or the check at the chosen phase failed
        (the SDRAM is not used)
6:2     read clock phase, in steps of one eighth of the 2 ns VCO period, 0 to 31
12:8    passing phases found by training, 31 when all 32 pass, also after a failure
18:16   read latency less 8, in time clock cycles from the READ command to the data at the controller
======= ==============================================================================================

Bits 18:2 read as 0 while bits 1:0 are 0, and otherwise hold the values with which training ended. A read therefore never mixes two states of the SDRAM controller: across the time reset that clears the status, it gives either the whole status before the reset or 0.

While bit 1 is set, no sample reaches the SDRAM. An ARM stays pending (TRACE_STATUS bit 0) until STOP withdraws it, and no trigger is taken. A readback runs to its end, and every trace word from 12288 on reads as 0. Only a time reset trains again.

Readback
~~~~~~~~

A capture is read back as one stream of 32-bit trace words. Two samples make three words: the first word holds bits 47:16 of the first sample, the second bits 15:0 of the first sample in its upper half and bits 47:32 of the second sample in its lower half, and the third bits 31:0 of the second sample.

=================== ======================================================================
Trace words         Contents
=================== ======================================================================
0 to 12287          the 8192 ring samples, oldest first
12288 to 8,400,895  the post-trigger samples, the trigger sample first
=================== ======================================================================

Only the last PRE_COUNT ring samples belong to the capture, so the pre-trigger part starts at sample 8192 - PRE_COUNT. A readback of it starts at the sample pair that holds that sample, trace word 3 x floor((8192 - PRE_COUNT) / 2). The post-trigger part ends after POST_COUNT samples, and an odd last sample is followed by 16 zero bits. Words past the end of the SDRAM read as 0.

A write to READ_COUNT starts a readback of READ_COUNT words from READ_ADDRESS. The words are sent in trace data messages of up to 64 words, each carrying its first word address, and the last message of the readback has status 1. A readback does not hold up records, and it uses what the host link has left, so under full record load it takes longer ("Order of upstream messages").

Resets
~~~~~~

======= =========================================================================================================
Domain  Effect on trace
======= =========================================================================================================
Core    The capture in progress ends without a done flag, and the trace registers take their reset values. The
        SDRAM write FIFO is reset as a unit with the time side. A readback in progress runs to its end. A trace
        register write in the first two core cycles after the reset is carried out in the third, once the state
        of that readback is known, so an ARM or readback request in it is refused, with no field written, while
        the readback runs. The ring and the SDRAM keep their contents, but the capture is not described any more.
Time    The SDRAM controller starts again with the power-up wait, initialization and read training, which write
        the training pattern at the start of the SDRAM, and the SDRAM is not refreshed during the reset, so its
        contents are lost. A capture in progress ends with OVERFLOW set. A readback in progress ends, and its last
        message may not have status 1. ARM waits until training passes, or until STOP if it fails.
Bridge  The trace words in the readback crossing and in the message being sent are lost. The readback goes on,
        and each later message names its first word, so the host sees the gap. If the last word is lost, no
        message with status 1 is sent for that readback.
======= =========================================================================================================

Pins
----

The image has 161 signal pins. Ball, bank, drive, pull and the board's termination of each are given in the board note ("Pins"), and the level of every output from configuration to reset release in the specification ("Power-up").

=================== ===== ======= ========= =======================================================
Port                Dir   Width   Standard  Use
=================== ===== ======= ========= =======================================================
CLK_25M             in    1       LVCMOS33  board oscillator
RESET_N             in    1       LVCMOS33  board reset, low active
PPS                 in    1       LVCMOS33  pulse per second of a time source, rising edge on time
LED                 out   2       LVCMOS33  0 core PLL locked, 1 any tap link up
TAP_RXC             in    8       LVCMOS25  RGMII receive clock of tap n in bit n
TAP_RX_CTL          in    8       LVCMOS25  RGMII RX_CTL
TAP_RXD             in    32      LVCMOS25  RGMII RXD, tap n in bits 4n+3:4n
TAP_PHY_RST_N       out   8       LVCMOS25  PHY reset, low while the board is in reset
BR_*                mixed 44      LVCMOS33  host link, as above
SD_CLK              out   1       LVCMOS33  SDRAM clock
SD_CKE              out   1       LVCMOS33  clock enable
SD_CS_N             out   1       LVCMOS33  chip select
SD_RAS_N            out   1       LVCMOS33  row strobe
SD_CAS_N            out   1       LVCMOS33  column strobe
SD_WE_N             out   1       LVCMOS33  write enable
SD_A                out   12      LVCMOS33  address
SD_BA               out   2       LVCMOS33  bank address
SD_DQ               inout 32      LVCMOS33  data
SD_DQM              out   4       LVCMOS33  data masks
=================== ===== ======= ========= =======================================================

Each tap PHY is assumed to run RGMII at 1000 Mb/s with its internal receive clock delay, so RXD and RX_CTL change about half way between RXC edges and are sampled on both edges of RXC. Bits 3:0 of a byte arrive on the rising edge and bits 7:4 on the falling edge. RX_CTL carries RX_DV on the rising edge and RX_DV XOR RX_ER on the falling edge.
