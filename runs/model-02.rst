model-02: Murphi models of the depth refusal's punt
===================================================

``make -C model`` with 2 threads checked the three passing configurations in 4 minutes 7 seconds, and ``make -C model faults`` stopped every known-bad variant on its error, the three new ones included. The models were run on the content of commit 580c717.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
   * - ``messages-0``
     - 38,988,754
     - 173 s
   * - ``messages-6``
     - 1,924,100
     - 7 s
   * - ``pipeline-0``
     - 1,276,673
     - 9 s

The messages model now checks that no message is delivered twice, by the engine or by the host, and that no receive takes a message that an earlier receive waits for in software. With that check and the rule as it stood before (a depth refusal that leaves the context live), the model stopped at this size with a message delivered twice: two headers land in two blocks of the unexpected list, a receive for the second is refused with reason 7 and the host takes the message in software, a receive for the first finds it and the emptied head block is unlinked, and a new receive for the second tag finds the message again. This is variant ``messages-7``, and the bench's ``test=depth_refusal`` repeats it at the ports. Variant ``messages-8`` shows the firmware rule that follows: a hand-back sent before the firmware has seen the refusal takes effect with the current count and leaves the message in the list. The pipeline model's ``pipeline-7`` drops the refusal's punt at select, and its carried post then differs from the atomic model.

To stay under five minutes the messages model now sends one hand-back instead of two, and its narrow configuration (``messages-6``) has blocks of one position, so that a receive is refused for depth with two headers.
