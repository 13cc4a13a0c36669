Extractor microcode
===================

The bit-field extractor moves the fields of a block into a 256-bit field
register, and the partition unit reads every field of a family at one fixed
place in that register. The layout of each format and mode lives in the
microcode, which the ring loads into the 128x64 microcode SRAM while decode
is disabled. A program is four 64-bit words at addresses 4p to 4p+3. Mode
decode forms the address {p, word} in d01, the sequencer reads one word a
cycle from cycle 1 to cycle 4 of the block, and the extractor executes word n
in cycle 3+n (d03 to d06).

We generate the image with ``model/txd_model/microcode.py``, which builds
every program from the layout tables of the formats, checks each one against
an extractor model on random blocks, and writes ``tests/cases/ucode.hex``.

Micro-word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - operation 0
   * - 39:20
     - operation 1
   * - 59:40
     - operation 2
   * - 61:60
     - view: 0 normal, 1 reversed, 2 swapped
   * - 62
     - copy: OR the whole view into field bits 127:0
   * - 63
     - reserved, zero

.. list-table::
   :header-rows: 1

   * - Operation bits
     - Field
   * - 6:0
     - source bit in the view
   * - 14:7
     - destination bit in the field register
   * - 19:15
     - width: 0 no operation, 1 to 30 bits, 31 the ASTC configuration bits

The normal view is the block as received (bit i is bit i of byte i/8). The
reversed view holds block bit 127-i at bit i, which puts the ASTC weights at
bit 0. The swapped view reads each 8-byte half as a big-endian word, so that
view bit 64h+j is bit j of the ETC2 or EAC word in half h. For the 8-byte
formats the sequencer has already copied the selected half into both halves.

The field register is cleared by word 0 of every block, and every operation
ORs its bits in. A program must therefore never write a bit twice, which the
generator checks. Width 31 takes its source and length from mode decode: the
extra colour endpoint mode bits and, for dual-plane blocks, the plane 2
component selector below them, so source 128 - weight bits - those bits.
Mode decode has these lengths from cycle 3 on, so no program uses width 31 in
word 0.

Some fields are read before the last word has landed. The extractor reads
the BC6H and BC7 shape tables in cycle 6, so the BC6H shape (block bits 81:77,
kept in place by the copy) and the BC7 partition field must be written by
word 0. It decodes the ASTC endpoint modes in cycle 5, so the ASTC mode fields
and configuration bits must be written by word 1. The generator checks both.

Field register layouts
----------------------

.. list-table::
   :header-rows: 1

   * - Family
     - Bits 127:0
     - Bits 255:128
   * - BC1 to BC5, ASTC void extent
     - block copy
     - unused
   * - BC6H
     - block copy; values keep their low bits at rw 5, gw 15, bw 25, rx 35,
       gy 41, gx 45, gz 51, bx 55, by 61, ry 65, rz 71
     - high bits: rw, gw, bw bits 15:10 at 128, 134, 140; gy, gz, by bits 5:4
       at 146, 148, 150; bz bits 5:0 at 152
   * - BC7
     - endpoint runs of R, G, B and A at 0, 32, 64, 96, each packed at the
       mode's width
     - primary indices at 128, secondary at 192, partition 240, rotation 246,
       index selection 248, p-bits from 249
   * - ETC2, EAC
     - swapped copy: EAC word (R, or alpha of RGBA8) at 0, colour word or G
       at 64
     - split colours of T, H and planar modes at 128, 136, 144
   * - ASTC
     - reversed copy, weights from bit 0
     - colour data at 128 (87 bits), configuration bits at 216, block bits
       28:13 at 226

The low bits that BC6H keeps in place are as wide as the mode stores them
there: min(precision, 10) for rw, gw and bw; the stored bits of the channel
for rx, gx, bx, ry and rz; and min(stored bits, 4) for gy, gz and by. The
ETC2 slots hold R1 of the T mode at 128; G1 and B1 of the H mode at 128 and
136; GO, BO and RH of the planar mode at 128, 136 and 144, each with its most
significant bit first as the Khronos Data Format Specification lists the
pieces (section ETC2, "T mode", "H mode", "Planar mode").

The partition unit cuts the ASTC streams at their lengths, because a short
last trit or quint group reads zeros past the end of its sequence.

Programs
--------

.. list-table::
   :header-rows: 1

   * - Program
     - Used by
     - Operations
   * - 0
     - BC1 to BC5, ASTC void extent, unsupported codes
     - copy
   * - 1
     - EAC, ETC2 individual and differential
     - swapped copy
   * - 2, 3, 4
     - ETC2 T, H and planar modes
     - swapped copy, then 2, 4 and 7 operations
   * - 5 to 18
     - BC6H modes in the order of the mode table (mode field 0x00, 0x01, 0x02,
       0x06, 0x0a, 0x0e, 0x12, 0x16, 0x1a, 0x1e, 0x03, 0x07, 0x0b, 0x0f)
     - copy, then 0 to 10 operations for the bits each mode stores away from
       the places above
   * - 19 to 26
     - BC7 modes 0 to 7
     - 5 to 9 operations
   * - 27, 28
     - ASTC with one partition, and with two to four
     - reversed copy, then configuration bits, block bits 28:13 and three
       operations for the colour data from bit 17 or bit 29
   * - 29 to 31
     - none
     - zero words

A block in error runs the program of its mode, or program 0, and the
partition unit ignores the result. Programs are built to fit the fewest
words, so the last words of most programs are zero.

Verification
------------

``tests/unit/front/run_front.py`` loads the image into the SRAM model, or
writes it over the ring access port with ``--ring-load``, sends blocks of
every format code through the sequencer, extractor and partition unit, and
compares the d07 and d08 bundles with the step functions of the reference
model. ``--corrupt N`` flips one bit of word N to show that the bench fails.
