Final layouts by hash
=====================

Every level's final DEF comes out byte for byte the same from the RTL and
the committed scripts, at 8 threads. ``make hash-LEVEL`` rebuilds a level
and fails unless its ``build/LEVEL/final.def`` has the SHA-256 below. CI
checks all four levels, and ``make signoff`` the derivative's.

The 32-lane block's layouts of release 5.0, closed at 1.65 GHz and signed
off at all three grades, from two builds of clean checkouts with empty
build folders (A 1.65 GHz grade on the same outline, Final layouts):

* ``mma_tile``: ``e930132c150586a3c7fd5cb58c4f7a8e76f7530578fc14e0fa033bd4d8b508c6``
* ``mma_top``: ``d8e4f29e17a883e597335b32f3874cbe24dcae667f3800f99f4c61aa00f58bd3``

The 16-lane derivative's layouts as released in release 4.0, laid out at
its own 1.55 GHz layout grade (The 16-lane derivative's layouts):

* ``mma_tile_l16``: ``b88b294000b4bbf8726cff6b555fcd81a4342276978c05e7f643eb293ffdbec4``
* ``mma_top_l16``: ``436a04554ebd07411e818a249a47dc048e1e69aa5ad010d752b1c63de3cde3ef``

Release 3.0's layouts are built from its own commit (Release 3.0's final
layouts).
