Release 1.1 against the lock of release 1.2
===========================================

Release 1.2 widens the slice's locked die-area goal to 12,700 to 13,500 um2,
so the limits file that a checkout of release 1.1 holds no longer equals the
lock, and the lock check of that checkout's ``make release`` fails. An
earlier release is therefore rebuilt with a lock folder filled from its own
checkout's copies of the locked files.

Both were shown in a clean clone of this repository checked out at 0a02d93
(release 1.1). A folder ``own/lock`` was filled with that checkout's copies
of the 81 files that the lock holds, at the lock's paths, and the lock check
was run against it and against the current lock::

    $ git -C rel11 log --oneline -1
    0a02d93 Top rebuilt from the tree with ICGx4 station gates s
    $ signoff lock --shared <lock folder filled from this checkout's own copies>
    pass files: 0 of 81 locked files are missing or changed
    LOCK PASS
    exit 0
    $ signoff lock   (the current lock)
    fail files: 1 of 81 locked files are missing or changed: signoff/nsrm_slice.limits.toml
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL
    exit 1

The lock's own list of open bench items was not copied into ``own/lock``,
since the checkout holds no copy of it (the project keeps no ``tb/pending``),
so the first run prints no line for pending rows. Only the lock check was run; no build of release 1.1 was made
this way.
