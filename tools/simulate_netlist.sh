#!/bin/sh
# benches run from X with the kit's models, without specify blocks
top=$1
shift
exec poppy sim -nospecify --timescale 1ns/1ps --threads "${THREADS:-4}" --top "$top" "$@"
