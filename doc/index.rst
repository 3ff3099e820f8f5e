.. ============================================================================
.. index.rst    Velella-TEX documents
.. ============================================================================

=================================
Velella-TEX texture unit
=================================

Velella-TEX is the texture unit of one shader core. It samples
delta-compressed RGBA8 render targets through a metadata cache and a sector
cache, and is closed as one flat block on ASAP7 at 1.1 GHz. Its documents
are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
