place-02: one classifier lane
=============================

With ``LANES`` at 1 the flat synthesis gave 66,949 cells, against 84,336 with
two lanes, so one lane was kept. The same flow then placed 73,809 cells (SLVT
6.5%).

Report excerpt
--------------

::

  tns max -3162.42
  wns max -321.59
  worst slack min 24.03
  stall copy u_stall.tile_miss_copy_refine    into    387.3 ps  out    125.2 ps
  stall copy u_stall.almost_full_copy_refine  into    221.1 ps  out    120.0 ps

Only 64 endpoints failed:

================================================  =============  ==============================
Endpoints                                         Worst slack    Cause
================================================  =============  ==============================
``u_axi_read.outstanding[5:0]``                   -321.6 ps      AR and R handshakes from the
                                                                 ports straight into the count
``u_vector_fill.beat_index``, burst counters      -95.8 ps       R beat decoded off the port
row buffer ``addr_in``, ``ce_in``, ``we_in``      -79.0 ps       first word written in the
                                                                 accept cycle
``lbl_data`` outputs                              -44.2 ps       not driven from a register
``u_sad.difference_negative``                     -15.7 ps       aligner capture to compare
================================================  =============  ==============================

Fix
---

Every accepted R beat is registered before it is decoded, the row-buffer
words of a vector beat are written in the two cycles after acceptance, and
the label stream is driven from an output register. The next run measures
the result.
