Earlier layout changes
======================

These scripts and patches changed a routed database in place. The current
layout does not need them, and neither the build nor the landing checks run
them. Each runs at the commit named below, whose Makefile includes or calls it.

.. list-table::
   :header-rows: 1

   * - folder
     - change
     - runs at
   * - link_b_error_mask
     - release 1.2: link B's events set no error flag in mode_b, as a metal-only
       change of release 1.1's layout (``make eco-final``); the RTL holds the
       change from release 2.0
     - 63869bf
   * - sram_read_pads
     - pads ahead of the SRAM read flops' clock pins, an ECO stage after the
       clock ECO; reverted in bfc730d because the pads put the read flops past
       the insertion and skew targets, and the SRAM read ports have tree
       buffers of their own from 1a7c26d
     - 67a3ca0
