A base to change from
---------------------

Two builds from clean checkouts of 4c26484 at eight threads, one under
``make signoff`` and one by ``make gds-mma_top abstract-mma_top``, gave
byte-identical final DEFs (SHA-256):

* ``mma_tile``: ``d3a324f0d0cb9ea08a86954efd89bafbd7d7801574c844e534444a3e526bdba6``
* ``mma_top``: ``7f1c93bd71d7c803a578768495815306139eb8410c979b066d7f4d6678c3ee68``
