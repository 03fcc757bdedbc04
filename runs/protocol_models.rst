Protocol models on the frozen design
====================================

The two Murphi models check the packet rules and the channel-context
pipeline that the frozen RTL (commit aab438b) implements. They do not read
the RTL or the layout, so this run restates their result for the design as
handed off. It ran from the files of commit 2825100 with rumur v2025.02.02
and GCC 12.4, four threads a model, while a layout run and a sign-off run
shared the machine.

The command was

.. code-block:: text

   make BUILD=/var/cache/ilkn_rx/h_views_m3/build \
        MODEL_BUILD=/var/cache/ilkn_rx/h_views_m3/build/model model

``MODEL_BUILD`` is needed because ``model/murphi/run.sh`` takes its build
folder from that variable and ignores the argument that the ``model``
target passes (``$(BUILD)/model``). Without it the run writes into the
checkout's own ``build/model`` whatever ``BUILD`` says. The whole target
took 5 min 39 s of wall time and 14 min of CPU.

Results
-------

Both models passed, each well inside its five-minute limit.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Verdict
   * - ``channel_messages.m``
     - 3,718,378
     - 15,896,650
     - 96 s
     - pass (``No error found``)
   * - ``context_pipeline.m``
     - 901,687
     - 49,070,244
     - 136 s (137 s by ``run.sh``)
     - pass (``No error found``)

The state counts equal those in *Specification*, section "Model checking",
and both times are a little under the ranges given there (102 to 107 s and
141 to 171 s). The last lines of each log were:

.. code-block:: text

   channel_messages.log:   3718378 states, 15896650 rules fired in 96s.
   context_pipeline.log:   901687 states, 49070244 rules fired in 136s.

Rule switches
-------------

Before the models run, ``run.sh`` turns each rule switch off in a copy of
its model and expects a counterexample. All 16 gave one, so no switch is
left unchecked.

.. list-table::
   :header-rows: 1

   * - Switch turned off
     - Model
     - Counterexample
     - States to it
   * - ``RESERVE_TERMINATORS``
     - channel_messages
     - write over an unread slot
     - 17,818
   * - ``CONTEXT_BEFORE_SLOTS``
     - channel_messages
     - segment without SOP
     - 16,388
   * - ``VOID_DROPPED_SLOTS``
     - channel_messages
     - invariant "every uncommitted slot has an owner" failed
     - 411
   * - ``BAD_WORD_ANY_TYPE``
     - channel_messages
     - packet error mark wrong
     - 239,966
   * - ``END_OLD_PACKET_ON_SOP``
     - channel_messages
     - packet error mark wrong
     - 28,270
   * - ``SOP_CLEARS_POISON``
     - channel_messages
     - packet error mark wrong
     - 118,537
   * - ``SOP_ON_FIRST_WRITTEN``
     - channel_messages
     - segment without SOP
     - 9,016
   * - ``TERMINATOR_ENDS_PACKET``
     - channel_messages
     - terminator on a channel with no open packet
     - 174,364
   * - ``REFUSED_EOP_ENDS_PACKET``
     - channel_messages
     - rule 1 on a well-formed link
     - 3,201
   * - ``BYPASS_LAST_WRITE``
     - context_pipeline
     - context read differs from the sequential rules
     - 6,187
   * - ``BYPASS_QUEUE``
     - context_pipeline
     - context read differs from the sequential rules
     - 25,709
   * - ``BYPASS_PREVIOUS_GROUP``
     - context_pipeline
     - context read differs from the sequential rules
     - 883
   * - ``PREVIOUS_GROUP_VERDICT``
     - context_pipeline
     - context read differs from the sequential rules
     - 1,477
   * - ``ERRORED_FROM_PREVIOUS_GROUP``
     - context_pipeline
     - errored at open differs
     - 30,090
   * - ``POISON_FROM_SAME_GROUP``
     - context_pipeline
     - poison at open differs
     - 2,345
   * - ``FLUSH_CLEARS_PIPELINE``
     - context_pipeline
     - context read differs from the sequential rules
     - 27,489

Not covered
-----------

The run covers what the models cover, with two channels and one fault a
run. The two-fault run of the message model was not repeated, and the
models still leave out entry packing, the write mask, the pointer
crossings, counter values and refusals in the pipeline model. The logs are
in ``/var/cache/ilkn_rx/h_views_m3/build/model``.
