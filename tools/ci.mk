# Team tools for the checks of continuous integration (see tools/README.rst)

EQUIVALENCE = bash tools/eqcheck.sh
