model-03: Murphi models with the receive's skip keyed on the header in flight
============================================================================

Commit e7eae02 lets a ``POST_RECEIVE`` skip the search of the unexpected list when the header of its own slot cannot match it. Both models now give the skip the same freedom: in the messages model a receive skips when the unexpected list is empty and no header in the frame queue matches its key, and in the pipeline model the carried receive starts when the unexpected list is empty and no header in flight matches its key. Before, any header of the context in flight forced the search in both.

``make -C model THREADS=4`` checked the three passing configurations in about 2 minutes, and ``make -C model faults`` stopped every known-bad variant on its error. The models were run on the content of commit e7eae02 with the two model files changed.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
   * - ``messages-0``
     - 38,522,246
     - 74 s
   * - ``messages-6``
     - 1,845,108
     - 3 s
   * - ``pipeline-0``
     - 1,410,714
     - 5 s

``messages-2`` (a skip without any in-flight condition) still stops with a receive posted behind a matching unexpected message, so the keyed condition is the part that the check needs. The run times are not comparable with run model-02, which used 2 threads.

Not covered: the models have one context, so the context compare of the rule is not exercised, and their keys are whole values or a full mask, so a partial ignore mask is left to the bench.
