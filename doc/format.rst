.. ===========================================================================
.. format.rst : compressed texture-page format
.. ===========================================================================

=================================
Stonecrop-DCMP compressed format
=================================

1. Page
=======

A page decodes to exactly 65,536 bytes. Its compressed form starts at a
64-byte-aligned source address and is a page header followed by one or more
chunks. Every header and every stream starts on a 64-byte boundary relative to
the page start, and the gaps are filled with zero bytes. Multi-byte header
fields are little-endian.

The page header is one 64-byte block, laid out as below.

=====  =====  =========================================
Bytes  Name   Meaning
=====  =====  =========================================
0-3    MAGIC  0x504D4344 (the bytes "DCMP")
4      NCHK   Number of chunks, 1 to 255
5-7    --     Zero, ignored
8-11   OLEN   Output length of the page, must be 65,536
12-63  --     Zero, ignored
=====  =====  =========================================

2. Chunk
========

A chunk is a chunk header followed by three stream segments: literal stream
A, literal stream B and the token stream. The chunk header is one 64-byte
block, laid out as below.

=====  ====  ==============================================================
Bytes  Name  Meaning
=====  ====  ==============================================================
0-3    CLEN  Output length of the chunk, 1 to 32,768 bytes
4-7    ALEN  Length of literal stream A in bytes, code description included
8-11   BLEN  Length of literal stream B in bytes
12-15  TLEN  Length of the token stream in bytes, code description included
16-63  --    Zero, ignored
=====  ====  ==============================================================

With ``P(n)`` the length ``n`` rounded up to a multiple of 64, the segments
of a chunk whose header starts at offset ``H`` lie at the offsets below. The
next chunk header, if any, follows the token segment.

==========  ========================================  ===========
Segment     Offset                                    Extent
==========  ========================================  ===========
Stream A    ``H + 64``                                ``P(ALEN)``
Stream B    ``H + 64 + P(ALEN)``                      ``P(BLEN)``
Tokens      ``H + 64 + P(ALEN) + P(BLEN)``            ``P(TLEN)``
Next chunk  ``H + 64 + P(ALEN) + P(BLEN) + P(TLEN)``  64
==========  ========================================  ===========

Every segment of the page lies within the descriptor's source length rounded
up to 64 bytes. Decoded history carries from one chunk to the next within a
page, and never from one page to the next.

3. Bit order and code descriptions
==================================

A stream is read from its first byte, most significant bit first. Streams A
and the token stream begin with the code description of their alphabet, which
is byte-aligned, and the coded bits follow from the next byte. Stream B holds
coded bits only.

A code description is ten count bytes, ``C1`` to ``C10``, giving the number
of codes of each length from 1 to 10 bits, followed by the ``C1 + ... + C10``
symbols, one byte each, in canonical order: shorter codes first, and within
one length in the order in which the codes are assigned. The encoder writes
the symbols of one length in ascending value. Codes are assigned in list
order, starting from all zeros, and the next code is the previous code plus
one, shifted left by the growth in length.

The code must be complete: ``C1*512 + C2*256 + ... + C10*1`` equals 1,024,
and the list holds at most 256 symbols. A description that breaks either rule
is a bad code description. A count byte holds at most 255, so a code of 256
symbols of one length cannot be described, and the encoder then lengthens
two codes. A symbol may appear more than once, and the decoder uses each
listing as given.

A code of length ``L``, left-justified to 10 bits, is the address of the first
of its ``2^(10-L)`` lookup-table entries. Because codes are assigned in list
order, the entries fill the 1,024-entry table in ascending address order, four
entries to one 64-bit SRAM word (entry ``e`` in word ``e/4``, bits
``16*(e%4) + 15`` to ``16*(e%4)``).

4. Table entries
================

Both tables hold 1,024 entries of 16 bits, laid out as below.

=====  ===========================  ================================
Bits   Literal entry                Token entry
=====  ===========================  ================================
7:0    Symbol (the literal byte)    Symbol
13:8   Code length ``L`` (1 to 10)  Total bits ``T``, code and extra
15:14  Zero                         Zero
=====  ===========================  ================================

5. Tokens
=========

A token encodes one sequence: a literal run followed by a match. Its symbol
holds three classes, and extra bits follow the code in the order offset,
literal run, match length, each most significant bit first.

====  ====  ===========================================================
Bits  Name  Meaning
====  ====  ===========================================================
7:4   OC    Offset class. Offset = ``2^OC + X``, with ``OC`` extra bits
3:2   LC    Literal-run class
1:0   MC    Match-length class
====  ====  ===========================================================

The literal-run and match-length classes decode as below.

==  ==========  ================  ==  ==========  ====================
LC  Extra bits  Literal run       MC  Extra bits  Match length
==  ==========  ================  ==  ==========  ====================
0   0           0                 0   0           0 (no match)
1   0           1                 1   2           4 + X (4 to 7)
2   2           2 + X (2 to 5)    2   4           8 + X (8 to 23)
3   8           6 + X (6 to 261)  3   10          24 + X (24 to 1,047)
==  ==========  ================  ==  ==========  ====================

A token with ``MC = 0`` has no offset and no offset bits, whatever its
``OC``. Otherwise it has ``OC`` offset bits. The table builder stores
``T = L + (MC ? OC : 0) + lbits(LC) + mbits(MC)``, so that one add advances
the bit pointer. ``T`` is at most 42 for a usable symbol and 43 for a symbol
with ``MC /= 0`` and ``OC = 15``, which is a bad offset when it is decoded. A
token with no literals and no match is legal.

Literal ``k`` of a chunk, counted from 0, comes from stream A when ``k`` is
even and from stream B when it is odd. A chunk ends exactly when its output
reaches ``CLEN`` at the end of a token. The unread rest of its streams is not
decoded, and a lane reads no more of it than its stream buffer holds when the
chunk ends (specification, section 2.2).

6. Error cases
==============

A lane stops the page at the first error in decoding order and reports the
status code below. Output before the error may have been delivered, and the
page is then ended by one status beat (section 4 of the interface).

====  ============  =====================================================================================
Code  Name          Cause
====  ============  =====================================================================================
0     OK            The page decoded to 65,536 bytes
1     BAD_HEADER    Wrong ``MAGIC``, ``NCHK = 0``, ``OLEN /= 65,536``, or ``CLEN`` of 0 or over 32,768
2     BAD_CODE      A code description that is incomplete, oversubscribed or over 256 symbols
3     OVERRUN       A symbol whose bits pass the end of its stream, or a segment beyond the source length
4     BAD_OFFSET    ``OC = 15``, an offset over 16,384, or an offset before the page start
5     LEN_MISMATCH  A token passing ``CLEN``, or chunk lengths that do not sum to 65,536
6     BUS_ERROR     A read beat for the page returned with ``RRESP`` other than OKAY before it ended
====  ============  =====================================================================================

A length mismatch in the chunk lengths is reported when decoding reaches the
chunk that passes 65,536, or after the last chunk when the sum falls short.
Headers count as segments for the source-length rule, and the length is
rounded up to 64 bytes, so only a page whose ``desc_len`` is 0 ends with
OVERRUN for its page header. A code description whose bytes
pass the stated length of its stream is an overrun. Where one page holds
several faults, the first in the order of the reference model's checks
(verification document, section 6.4) is reported. A page that also receives
a read error ends with either status, and every data beat sent is correct.
