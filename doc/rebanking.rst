==============
Rebanking note
==============

The directory holds 1,024 sets of four 64-bit ways. It was planned on four
256x256 single-port macros, one per bank. That macro is no longer supplied, so
each bank is now two 256x128 macros read in parallel, each holding two ways. No
set, way, row or replacement bit moves between banks or rows. Only the macro and
the bit field of a way change.

Set to bank and row
===================

Both bankings split the set index the same way.

==========  =====================  =====================
field       old banking            new banking
==========  =====================  =====================
bank        set [1:0]              set [1:0]
row         set [9:2]              set [9:2]
macros      one per bank (4)       two per bank (8)
word        256 bits, ways 0-3     128 bits, two ways
==========  =====================  =====================

Way to macro and bits
=====================

Way ``w`` of bank ``b`` was at bits ``64w + 63 : 64w`` of macro ``b``. It is now
at bits ``64(w & 1) + 63 : 64(w & 1)`` of macro ``2b + (w >> 1)``, in the same
row. The instance names are those of the RTL.

======  ====  =====================  =========  ==========================  =========
bank    way   old macro and bits     new macro  instance                    new bits
======  ====  =====================  =========  ==========================  =========
0       0     0 [63:0]               0          ``u_bank0.u_sram_lo``       [63:0]
0       1     0 [127:64]             0          ``u_bank0.u_sram_lo``       [127:64]
0       2     0 [191:128]            1          ``u_bank0.u_sram_hi``       [63:0]
0       3     0 [255:192]            1          ``u_bank0.u_sram_hi``       [127:64]
1       0     1 [63:0]               2          ``u_bank1.u_sram_lo``       [63:0]
1       1     1 [127:64]             2          ``u_bank1.u_sram_lo``       [127:64]
1       2     1 [191:128]            3          ``u_bank1.u_sram_hi``       [63:0]
1       3     1 [255:192]            3          ``u_bank1.u_sram_hi``       [127:64]
2       0     2 [63:0]               4          ``u_bank2.u_sram_lo``       [63:0]
2       1     2 [127:64]             4          ``u_bank2.u_sram_lo``       [127:64]
2       2     2 [191:128]            5          ``u_bank2.u_sram_hi``       [63:0]
2       3     2 [255:192]            5          ``u_bank2.u_sram_hi``       [127:64]
3       0     3 [63:0]               6          ``u_bank3.u_sram_lo``       [63:0]
3       1     3 [127:64]             6          ``u_bank3.u_sram_lo``       [127:64]
3       2     3 [191:128]            7          ``u_bank3.u_sram_hi``       [63:0]
3       3     3 [255:192]            7          ``u_bank3.u_sram_hi``       [127:64]
======  ====  =====================  =========  ==========================  =========

Examples
========

=======  ====  ===  ================================  ======================================
set      bank  row  old location of way 3             new location of way 3
=======  ====  ===  ================================  ======================================
0x000    0     0    macro 0, row 0, [255:192]         ``u_bank0.u_sram_hi``, row 0, [127:64]
0x155    1     85   macro 1, row 85, [255:192]        ``u_bank1.u_sram_hi``, row 85, [127:64]
0x2AE    2     171  macro 2, row 171, [255:192]       ``u_bank2.u_sram_hi``, row 171, [127:64]
0x3FF    3     255  macro 3, row 255, [255:192]       ``u_bank3.u_sram_hi``, row 255, [127:64]
=======  ====  ===  ================================  ======================================

What changes in the design
==========================

- A lookup reads both macros of the bank in the same cycle and joins their
  words in way order, so the four ways reach stage C together, as before.
- The new macro has no write mask, like the old one. A write rewrites both ways
  of a macro. Since release 1.2 a serialization writes only the macros that
  hold a way which changes, was corrected or poisoned, or which an armed error
  injection selects; before it, both macros of the bank were written.
- The bank's two macros face each other across an 11 um channel, and tag
  compare gathers ways from both, so the channel carries 256 read bits per bank.
- Eight macros of 16.72 um by 84 um take 11,240 um2. The technology set-up
  removes every 256x256 view from the run-time copy of the kit, so any reference
  to one fails the build.
