Mask fault patches
==================

Each patch here puts one deliberate bug into the transmit channel mask logic of release 1.1, so that you can see the testbench fail on it.
The patches apply with ``patch -p1`` from the top of the checkout, to the patched copy that ``make mask-src`` writes under ``build/txpwm_mask/src``, and each begins with the words "deliberate test bug".
Each stands as a fault in the ECO's sign-off configuration (``signoff/txpwm_mask.toml``), whose faults check plants it in a copy of the project and its build and requires the bench check to fail.
On the unpatched copy the bench passes all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Patch
     - Bug
     - Runs that fail
   * - ``mask_polarity``
     - The sequencer sends the slots whose mask bit is 1 and holds the others idle.
     - all twelve
   * - ``mask1_by_mask0_address``
     - MASK1 is decoded at 0x014, so MASK0 writes load both registers and 0x018 is unmapped.
     - every run except ``workload`` and both ``vectors`` runs
   * - ``mask_bit_off_by_one``
     - Each slot takes the mask bit of the next channel.
     - ``mask``, both ``abort``, ``apb``, ``collide``, ``resets`` (traffic), both ``random_resets``
   * - ``mask_reset_lost``
     - ``rst_n`` does not clear MASK0 and MASK1.
     - ``resets`` (traffic), both ``random_resets``
   * - ``mask_write_while_busy``
     - A mask write while busy ends with PSLVERR but still loads the register.
     - ``apb``, ``collide``, both ``random_resets``
   * - ``mask_refusal_lost``
     - A mask write while busy ends with OKAY but has no effect.
     - ``apb``, ``collide``, both ``random_resets``
   * - ``mask_read_wrong_half``
     - A read of MASK0 returns MASK1, and a read of MASK1 returns MASK0.
     - ``mask``, ``apb``, ``collide``, ``resets`` (traffic), both ``random_resets``
   * - ``valid_masked_by_wrong_slot``
     - The valid tag is masked by the slot of the offset stage, one count ahead of the address stage.
     - ``mask``, both ``abort``, ``apb``, ``collide``, ``resets`` (traffic), both ``random_resets``
   * - ``first_masked_by_wrong_slot``
     - The first tag is masked by the slot of the offset stage, so a channel can start from the state that it holds instead of a cleared one.
     - ``mask``, ``apb``, ``resets`` (traffic), both ``random_resets``
   * - ``masked_slot_done``
     - A masked slot counts as done, so busy falls without waiting for the masked channels.
     - ``mask`` (strobe outcomes with every channel masked), ``random_resets`` with ``rand1``

A first tag sent for a masked slot while its valid tag is held low has no patch here, because no port shows it.
The lane writes its point value and selector state only with the valid tag, so the cleared state that the first tag selects is never stored, and the bench passes with that change.
