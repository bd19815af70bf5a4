#!/bin/bash
# One bench run in Poppy, four-state: sim_bench.sh TOP FILE_LIST INCLUDE_FLAGS PLUSARGS...
# The simulator's own closing notes are left out, so that the bench's last line ends the log.
# The tag generation has no reset, so it starts from a drawn two-state value, as a chip does at power-on.
set -u
top=$1
files=$2
include_flags=$3
shift 3
# shellcheck disable=SC2086
poppy sim -f "$files" $include_flags --top "$top" --threads 1 --build-threads 2 \
  --two-state=random:1 --two-state-module rrg_tag_generation "$@" 2>&1 | grep -v '^poppy: '
exit "${PIPESTATUS[0]}"
