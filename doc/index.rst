..
   ----------------------------------------------------------------------------
   index.rst  Index of the Turtledove-RRI documents
   ----------------------------------------------------------------------------

============================
Turtledove-RRI documentation
============================

Turtledove-RRI is the integer rename, register file and issue partition of the
server core, implemented on ASAP7 at 900 MHz in an L-shaped outline. Its
documents are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Document
     - File
     - Contents
   * - Turtledove-RRI specification
     - spec.rst
     - Function, pipelines, recovery, register file, resets, sizing, timing
       budgets and verification
   * - Turtledove-RRI interface specification
     - interface.rst
     - Every port, the link rules, the register map, reset behaviour at the
       ports and the outcome of requests that meet
   * - Turtledove-RRI floorplan and power grid
     - floorplan.rst
     - Outline, area derivation, macro placement, pins and power grid
   * - Turtledove-RRI clocking and test
     - clocking.rst
     - Clock trees, clock gating, clock-domain crossings, reset distribution
       and scan
   * - Turtledove-RRI integration notes
     - integration.rst
     - Hand-off views and what chip integration must provide
   * - Turtledove-RRI design review
     - design_review.rst
     - Review findings, their fixes and the tests assigned to them
