Base of the case
----------------

* ``case_top``: ``fddd7a233c833b3d64d8617fc8e45f47447f0eed3e2223751fc00597a4997de9``
