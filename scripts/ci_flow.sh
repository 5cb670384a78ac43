#!/usr/bin/env bash
# CI: the flow through placement, then its checks in each mode.
# Fails on a failed stage, an unconstrained endpoint, a name in the
# constraints that matches nothing, an illegal macro or an unconnected supply.
set -euo pipefail
cd "$(dirname "$0")/.."

make flow-detail FLOW_VARIANT=ci FLOW_REPAIR_TIMING=0

for mode in func shift capture; do
  CHECK_MODE=$mode CHECK_ODB=build/flow/results/ihp-sg13g2/lamphun/ci/3_2_detail.odb \
    make flow-check-mode
done
