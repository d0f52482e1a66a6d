Sign-off of the partition's ECO database after rounds 5 to 7
============================================================

``signoff run signoff/dcn_sampler_eco.toml -j 4 --record --out
build/signoff-eco/dcn_sampler`` at commit f396686 on the final database of
run sampler-kit-eco-10, updated kit, 19:32 to about 20:06, beside the top's
sign-off.

::

    SIGNOFF FAIL dcn_sampler_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  slack        36 of 37 items passed, 928 s
            fail pending/setup/func/SS: nothing fails under the pending row dcn_sampler_eco:slack:setup/func/SS: remove the row

Every timing item passed; the one failure is the open item that the
ECO closed, still listed in ``signoff/pending``. The row was removed and
the run repeated (run signoff-sampler-eco-6).
