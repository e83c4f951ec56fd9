#!/bin/sh
# Fault cases of the ECO comparison
#
# Run from the project root: tests/cases/eco/run.sh
# The figures in before/ are those of 6_final.odb of release run R10. The
# comparison must pass against itself and must fail on worse/ (func hold WNS
# at ff_n40C_1v95 2 ps lower), below/ (func setup WNS at ss_100C_1v60 1.2 ps
# lower) and incomplete/ (shift at ff_n40C_1v95 missing). The pair
# boundary_before/ and boundary_after/ holds release run R11's shift setup at
# ss_100C_1v60, 0.2 ps lower across a rounding boundary, and must pass.
# floor_before/ and floor_after/ are run R19's figures, with func setup at
# ff_n40C_1v95 50 ps lower and shift hold at ss_100C_1v60 0.5 ps lower, both
# above their floors, and must pass. floor_below/ takes that hold to 0.0995 ns,
# under the hold floor, and must fail against floor_before/.

cases=tests/cases/eco
compare="${PYTHON_EXE:-python3} flow/eco_compare.py"
status=0

echo "eco: before against itself, must pass"
if ! $compare $cases/before $cases/before; then
    echo "eco: FAIL, the comparison rejected equal figures"
    status=1
fi

echo "eco: a change of 0.2 ps across a rounding boundary, must pass"
if ! $compare $cases/boundary_before $cases/boundary_after; then
    echo "eco: FAIL, the comparison rejected a change below 1 ps"
    status=1
fi

echo "eco: lower figures that stay above their floors, must pass"
if ! $compare $cases/floor_before $cases/floor_after; then
    echo "eco: FAIL, the comparison rejected figures above their floors"
    status=1
fi

echo "eco: floor_before against floor_below, must fail"
if $compare $cases/floor_before $cases/floor_below; then
    echo "eco: FAIL, the comparison passed a hold WNS under its floor"
    status=1
fi

for fault in worse below incomplete; do
    echo "eco: before against $fault, must fail"
    if $compare $cases/before $cases/$fault; then
        echo "eco: FAIL, the comparison passed $fault"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "eco: PASS, every case gave the expected verdict"
fi
exit $status
