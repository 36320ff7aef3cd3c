Release 3.0's final layouts
===========================

Release 3.0 stays as it was built while the 16-lane derivative shares its
RTL, constraints and layout scripts. ``make tile-base`` and ``make
top-base`` rebuild release 3.0's levels from the RTL and fail unless each
final DEF is the one below byte for byte. The tile is release 2.0's, and
the top is release 3.0's own.

The hashes are SHA-256 of ``build/LEVEL/final.def`` at 8 threads, from the
release 3.0 build and from rebuilds after the scripts gained the
derivative's settings (derivative commit 77c8fb0):

* ``mma_tile``: ``2f78f420b6438ad6ed82bf384faafdfcaf9ece7001c737f7af9df4d3c7006bf8``
* ``mma_top``: ``a59f78c02b37677a7fb3e89a3052e096fa1d160eb16175ef98825f6914bef716``

Release 5.0 replaced both levels' layouts and these two targets; its final
DEFs, and the derivative's, are held by ``make hash-LEVEL`` (Final layouts by
hash). Release 3.0's layouts are built from its own commit.
