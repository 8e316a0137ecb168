Withdrawn-macro check on a bad input
====================================

``scripts/check_withdrawn.py`` reads every file that git tracks or would
track and fails if any names the withdrawn 256 x 128 macro. In a clean clone
of commit 0a320ca we added one tracked file that names it
(``tests/cases/bad_withdrawn.txt``) and ran the check, then removed the file
and ran it again::

    tests/cases/bad_withdrawn.txt:1: <the macro's name>
    check_withdrawn: 100 files read, 1 mentions of the withdrawn macro
    exit 1

    check_withdrawn: 99 files read, 0 mentions of the withdrawn macro
    exit 0

The file was never committed. The first line of the output is shown with the
name replaced, because this record would otherwise fail the check itself.
