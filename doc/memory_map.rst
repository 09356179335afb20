Kochab-PWC memory map
=====================

The slice stores 64 sets of 8 ways of 64-byte lines in twelve macros. Eight ``fakeram_256x128`` hold the
data, two ``fakeram_256x64`` the check bits of the data, and two ``fakeram7_64x256`` the tags. The state
of every line (2 bits) and the PLRU tree of every set (7 bits) are flip-flops.

Line address to location
------------------------

A request carries the line address, bits 51:6 of the byte address. Bits 11:6 give the set and bits 51:12
the tag. The way w (0 to 7) is found by the lookup or chosen at allocation. It gives the group g = w[2]
and the way within the group j = w[1:0]. Lane k (0 to 3) holds line bits 128k+127:128k, which are bytes
16k+15:16k and 64-bit words 2k and 2k+1.

.. list-table::
   :header-rows: 1
   :widths: 30 16 22 32

   * - Item
     - Macro
     - Row
     - Bits of the row
   * - Tag entry of way w
     - ``T[g]``
     - set (0 to 63)
     - 64j+63:64j
   * - Line bits 128k+127:128k
     - ``D[g][k]``
     - {set, j} = 4 x set + j
     - 127:0, line bit 128k+b at bit b
   * - Check bits of word n (line bits 64n+63:64n)
     - ``C[g]``
     - {set, j}
     - 8n+7:8n, written by lane n / 2
   * - State of way w
     - flip-flops
     - index {set, w}
     - 2 bits: I 00, E 01, M 10
   * - PLRU of the set
     - flip-flops
     - index set
     - 7 bits

Byte i of the line (0 to 63) is in lane i / 16 at bits 8(i mod 16)+7:8(i mod 16) of ``D[g][k]``. A line
spans the four data macros of its group and one check macro, all in the same row, and only the group's
macros are enabled. A tag write rewrites the whole row of ``T[g]``, four entries, each encoded again
from the corrected bits that the operation read.

For example, byte address 0x12_3456_7A40 has line address 0x48D1_59E9, set 41 (0x29) and tag 0x0123_4567.
In way 6 (g = 1, j = 2) its tag entry is at bits 191:128 of row 41 of ``T[1]``. Its data is in row 166
(0xA6) of ``D[1][0]`` to ``D[1][3]`` and its check bits in row 166 of ``C[1]``. Byte 37 of that line lies
in ``D[1][2]`` at bits 47:40, in word 4, whose check bits are bits 39:32 of ``C[1]``.

A PLRU bit of 1 points to the upper half below its node: bit 0 to ways 4 to 7, bit 1 to ways 2 and 3,
bit 2 to ways 6 and 7, and bits 3 to 6 to the odd way of the pairs 0-1, 2-3, 4-5 and 6-7. State and PLRU
reset to 0.

Macros in the layout
--------------------

The macros stand in one row 25 um above the south edge of the core, in five columns: the lane 0 and
lane 1 pairs, the check and tag column, then the lane 2 and lane 3 pairs. Every macro has its pins on
its west edge, so group 0 is mirrored (MY) to face group 1 across a 12 um channel. The tag macros stand
on the check macros, 1.08 um above them. Each macro is surrounded by a 2 um halo in which no standard
cell is placed. Positions are the lower left corners from the floorplan log of run place-12, in um.

.. list-table::
   :header-rows: 1
   :widths: 10 40 28 10 12

   * - Macro
     - Instance
     - x, lanes 0 to 3
     - y
     - Orientation
   * - ``D[0][k]``
     - ``u_data_path.lane[k].slice.data_0.macro``
     - 41.829, 89.269, 217.209, 264.649
     - 27.168
     - MY
   * - ``D[1][k]``
     - ``u_data_path.lane[k].slice.data_1.macro``
     - 70.549, 117.989, 245.929, 293.369
     - 27.168
     - R0
   * - ``C[0]``
     - ``u_data_path.check_0.macro``
     - 153.239
     - 27.168
     - MY
   * - ``C[1]``
     - ``u_data_path.check_1.macro``
     - 181.959
     - 27.168
     - R0
   * - ``T[0]``
     - ``u_tag_pipe.group[0].macro.macro``
     - 136.709
     - 70.272
     - MY
   * - ``T[1]``
     - ``u_tag_pipe.group[1].macro.macro``
     - 181.959
     - 70.272
     - R0

Tag entry
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Entry bits
     - Field
   * - 39:0
     - Tag, line address bits 51:12. The compare uses these raw bits.
   * - 42:40
     - Owner, the host that allocated the line.
   * - 49:43
     - Check bits of SEC-DED (50,43) over bits 42:0. Check bit 6 (entry bit 49) makes the parity of the
       50 bits even.
   * - 63:50
     - Spare, written 0 and not checked.

The syndrome is the check computed from bits 42:0 XOR the stored check. Odd parity of the syndrome means
one flipped bit, at Hamming position syndrome bits 5:0 (position 0 is check bit 6), correctable up to
position 49. Any other nonzero syndrome is uncorrectable. Syndromes count only for valid ways. An
injected tag error flips check bit 0 (INJECT value 1) or check bits 0 and 1 (value 2) of the entry
written by an allocation, never of an entry rewritten by a correction.

Check bits and poison
---------------------

Each 64-bit word has 8 check bits of an extended Hamming SEC-DED (72,64) code. Bits 6:0 are the Hamming
checks and bit 7 makes the parity of all 72 bits even. Check bit i (0 to 6) is at position 2^i, and data
bits 0 to 63 take the other positions from 3 in order, so syndrome 8'h87 inverts data bit 3. Syndrome
bits 6:0 are bits 6:0 of the check computed from the read data XOR the stored check, and syndrome bit 7
is the parity of that XOR.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Syndrome
     - Decoded as
     - Cause
   * - 8'h00
     - Clean
     - Word as written.
   * - Bit 7 set, bits 6:0 at most 71
     - Correctable
     - One bit flipped, at Hamming position bits 6:0 (position 0 is check bit 7).
   * - 8'h03
     - Poisoned
     - Word written with its check bits XOR 8'b0000_0011.
   * - Any other value
     - Uncorrectable
     - Two or more bits flipped.

A poisoned word is reported as POISONED without the uncorrectable status, and so is a true double error
that gives 8'h03. A poisoned word that takes one more flipped bit, or a one-bit data injection
(syndrome 8'h87), decodes as correctable and loses its poison. A two-bit injection into a poisoned word
gives 8'h0F, an uncorrectable word.

An injected data error flips check bit 2 (INJECT value 1, syndrome 8'h84) or check bits 2 and 3 (value 2,
syndrome 8'h0C) of word 0 of the next line written to the data array: a full-line write, a merge, a fill,
or the data written by the tag pass of a full-line write miss. These are bits 2 and 3 of the ``C[g]``
row. The flips are applied whatever the tag compare gives, and the field clears only when a write takes
place.

The data array was first built on four ``fakeram7_256x256``, two per group, each holding half a line in
row {set, j}. That shape has been withdrawn from the kit. Each half now spans two lanes, with the same
rows and row address.

Compared
--------

Each figure above was compared with these sources at 0756ae7:

- ``pwc_tag_pipe``: group and row of the data access (``t_group``, ``t_row``), tag macro address and
  entry packing, raw compare, syndrome class, injection flips, state codes, PLRU victim and update.
- ``pwc_data_path`` and ``pwc_data_lane``: lane slices of the buses, macro enables by group, the
  check bus and its injection bits, the group mux.
- ``pwc_sram_256x128``, ``pwc_sram_256x64``, ``pwc_sram_64x256``: masters, address and data widths.
- ``pwc_secded_encode``, ``pwc_secded_decode``, ``pwc_tag_ecc_encode``, ``pwc_tag_ecc_decode``: check
  bit coverage, data bit positions, syndrome classes and the poison mask.
- The floorplan script: instance keys and names, column order, orientations, 12 um channel, 1.08 um
  stack gap, 25 um row lift and 2 um halo, and its log in run place-12 for the positions.
- The kit's LEF sizes of the three masters (16.72 x 84.0, 16.72 x 42.0 and 33.25 x 46.8 um).

The example was recomputed by hand. The read timing of the macros was not compared here.
