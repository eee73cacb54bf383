LLR staging
-----------

``llr_stage`` holds the data LLRs of two subframes in six ``sram_256x64``
macros. Macros 0 to 2 (``g_macro[0..2]``) form bank 0 and macros 3 to 5
bank 1. The word layout is the one of "Data LLR staging" in the rules shared
between units. A bank holds 240 rows of three words, so 720 of its 768
words are used, and a row keeps its address in every macro of the bank.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``sf_start``, ``sf_bank``
     - 1, 1
     - in
     - the ingress claims a bank at the first beat of a subframe
   * - ``bank_free``, ``bank_full``
     - 2, 2
     - out
     - state of each bank
   * - ``wr_valid``, ``wr_bank``, ``wr_last``
     - 1, 1, 1
     - in
     - one RE of data LLRs from the demapper, ``wr_last`` on the last of the
       subframe
   * - ``wr_row``, ``wr_col``, ``wr_qam16``
     - 8, 4, 1
     - in
     - row (allocation 1 from 120), data symbol and modulation
   * - ``wr_llr``
     - 16
     - in
     - Qm LLRs, bit ``b`` in bits ``4b+3:4b``
   * - ``release_req``, ``release_bank``
     - 1, 1
     - in
     - the combiner frees a bank
   * - ``rd_en0``, ``rd_row0``, ``rd_word0``
     - 1, 8, 2
     - in
     - first word read
   * - ``rd_en1``, ``rd_row1``, ``rd_word1``
     - 1, 8, 2
     - in
     - second word read, always in another macro than the first
   * - ``rd_bank``, ``rd_qam16``
     - 1, 1
     - in
     - bank and layout of both reads
   * - ``rd_data0``, ``rd_data1``
     - 64, 64
     - out
     - the words, valid in the cycle after the read
   * - ``clk_en``
     - 1
     - out
     - the unit needs the next edge

Bank state
~~~~~~~~~~

Each bank is free, filling or full. Both are free after reset.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - when
   * - free
     - filling
     - ``sf_start`` with ``sf_bank`` naming the bank
   * - filling
     - full
     - the edge that performs the write of the RE marked ``wr_last``
   * - full
     - free
     - ``release_req`` with ``release_bank`` naming the bank

The combiner reads only a full bank and the demapper writes only the bank
that it is filling, so reads and writes never meet on a macro and the unit has
no arbitration. A release and a claim of the same bank in one cycle cannot
happen, because the ingress waits for ``bank_free``.

Write side
~~~~~~~~~~

The demapper gives at most one RE every two cycles. The RE is registered
first. In the next cycle the unit works out word ``j``, the lane group of the
column within the word and the macro, and then either writes the first column
of a word with the other lanes zero or reads the word. A read is followed in
the next cycle by the write of the merged word, taken from the macro output
and the registered LLRs. An RE therefore occupies its macro in two
consecutive cycles and is finished before the next RE reaches the macros.

With this shape two REs never compete for a macro, whatever their rows. Within
a symbol the rows of consecutive REs are consecutive, so three REs in a row
use three different macros and one macro sees at most two accesses (one RE)
in six cycles. At the end of a symbol or of an allocation the next RE can land
on the macro just used, and the pipeline shape above keeps it apart.

The last write of a subframe makes the bank full at the same edge as the
write itself, so a read of the bank can start in the next cycle.

Read side
~~~~~~~~~

The combiner asks for up to two words a cycle. Both belong to one bank and
are consecutive in the read order (rows in order, words in order within a
row), so the layout puts them in two different macros. The unit computes the
macro of each request from ``rd_row`` and ``rd_word``, drives the macro, and
registers which macro answers each port. ``rd_data0`` and ``rd_data1`` come
from the macro outputs through that selection in the following cycle, without
a register, and the combiner registers them.

Clock enable
~~~~~~~~~~~~

``clk_en`` is high while a write, a read, a claim or a release is presented
and while the write pipeline holds an RE. The macros keep their read data
while the clock is stopped, so the read data stay valid after a gated cycle.

Size
~~~~

The unit holds 183 flops besides the macros: the RE input register, the merge
register with its 64-bit data and mask, the two read selections and the bank
states. A synthesis of the unit alone at the slow corner gave 1,529 cells
(estimate, typical-only macro views).
