model-01: Murphi models of matching
===================================

``make model`` (rumur, 4 threads) checked both models in 2 minutes 54 seconds. ``make -C model faults`` ran eleven known-bad variants, and each stopped on its model error.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
   * - ``messages-0``
     - 74,970,940
     - 139 s, about 6 GB
   * - ``messages-6``
     - 2,060,385
     - 3 s
   * - ``pipeline-0``
     - 1,138,208
     - 3 s

The first runs of the rules as planned failed in five ways, each given as steps in ``model/README.rst``: a second punt overwrote unread ring lines, a receive was posted behind a matching unexpected message past the search window, an overflow head emptied by the minimum-free rule was released too late for the next header, one emptied in the fifth read could not be unlinked at all, and a post carried in a header's frame was appended after that header punted. The interface specification was changed for each (ring read pointer and reservation, refusal with reason 7, release only from a search's first four reads, carried posts undone on a punt), the passing runs above contain the fixes, and the bench has a case for each.
