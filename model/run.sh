#!/bin/sh
# Build and check the protocol models: model/run.sh [NAME[@CONST=VALUE,...] ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"

# The pipeline model runs at several small sizes, since one run with every budget at once takes far longer
# than five minutes. One key checks the in-flight store, and two or three keys of one set check the way
# bypass of release 1.1. Three runs repeat those sizes for release 1.0 (WAY_BYPASS=false). The release 1.2
# runs come last and write the pending result in any cycle without a read (ANY_CYCLE). One key with two
# stripes back to back, and three entries with one-record buckets, check the send queue. Two keys of one
# set with four events give the even runs of one key between events of the other (X X Y X), with one page
# per key to keep the run short. Two keys in two sets let a row read hold the result, so that an entry
# waits for the due write. Two keys of one set check the follower register, and with a fourth event
# outstanding an event can arrive while the register is full.
default_runs="flc_messages
flc_pipeline@EVENT_BUDGET=3,RESET_BUDGET=0,REPEAT_BUDGET=1
flc_pipeline@EVENT_BUDGET=2,RESET_BUDGET=1,REPEAT_BUDGET=0
flc_pipeline@KEYS=2,EVENT_BUDGET=2,RESET_BUDGET=0,REPEAT_BUDGET=1
flc_pipeline@KEYS=2,EVENT_BUDGET=4,RESET_BUDGET=0,REPEAT_BUDGET=0
flc_pipeline@KEYS=2,EVENT_BUDGET=3,OP_BUDGET=1,RESET_BUDGET=0,REPEAT_BUDGET=0
flc_pipeline@KEYS=3,WAYS=2,EVENT_BUDGET=3,RESET_BUDGET=0,REPEAT_BUDGET=0
flc_pipeline@KEYS=3,SETS=2,EVENT_BUDGET=3,RESET_BUDGET=0,REPEAT_BUDGET=0
flc_pipeline@KEYS=2,EVENT_BUDGET=4,RESET_BUDGET=0,REPEAT_BUDGET=0,WAY_BYPASS=false
flc_pipeline@KEYS=2,EVENT_BUDGET=3,OP_BUDGET=1,RESET_BUDGET=0,REPEAT_BUDGET=0,WAY_BYPASS=false
flc_pipeline@KEYS=3,WAYS=2,EVENT_BUDGET=3,RESET_BUDGET=0,REPEAT_BUDGET=0,WAY_BYPASS=false
flc_pipeline@EVENT_BUDGET=4,RESET_BUDGET=1,REPEAT_BUDGET=1,SEND_QUEUE=true,FOLLOWER=true,ANY_CYCLE=true
flc_pipeline@BUCKET_SIZE=1,ENTRIES=3,EVENT_BUDGET=3,RESET_BUDGET=0,REPEAT_BUDGET=1,SEND_QUEUE=true,FOLLOWER=true,ANY_CYCLE=true
flc_pipeline@KEYS=2,EVENT_BUDGET=3,RESET_BUDGET=0,REPEAT_BUDGET=1,SEND_QUEUE=true,FOLLOWER=true,ANY_CYCLE=true
flc_pipeline@KEYS=2,PAGES=1,EVENT_BUDGET=4,RESET_BUDGET=0,REPEAT_BUDGET=0,SEND_QUEUE=true,FOLLOWER=true,ANY_CYCLE=true
flc_pipeline@KEYS=3,SETS=2,EVENT_BUDGET=3,RESET_BUDGET=0,REPEAT_BUDGET=0,SEND_QUEUE=true,FOLLOWER=true,ANY_CYCLE=true
flc_pipeline@KEYS=2,SETS=2,EVENT_BUDGET=4,RESET_BUDGET=0,REPEAT_BUDGET=0,SEND_QUEUE=true,FOLLOWER=true,ANY_CYCLE=true
flc_pipeline@KEYS=2,EVENT_BUDGET=4,OUTSTANDING_LIMIT=4,RESET_BUDGET=0,REPEAT_BUDGET=0,FOLLOWER=true,ANY_CYCLE=true
flc_pipeline@KEYS=2,EVENT_BUDGET=3,OP_BUDGET=1,RESET_BUDGET=0,REPEAT_BUDGET=0,FOLLOWER=true,ANY_CYCLE=true"

runs=${*:-$default_runs}
status=0

for run in $runs; do
    name=${run%%@*}
    label=$(echo "$run" | tr '@,=' '_._')
    source=$root/model/$name.m
    log=$out/$label.log

    # Constants given after @ replace the model's own values in a copy.
    cp "$source" "$out/$label.m"
    if [ "$run" != "$name" ]; then
        for setting in $(echo "${run#*@}" | tr ',' ' '); do
            constant=${setting%%=*}
            value=${setting#*=}
            if ! grep -q "^  $constant: " "$out/$label.m"; then
                echo "FAIL $run: no constant $constant in $name"
                status=1
                continue 2
            fi
            sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$out/$label.m"
        done
    fi

    if ! rumur --deadlock-detection stuck --threads 4 --output "$out/$label.c" "$out/$label.m" >"$log" 2>&1; then
        echo "FAIL $run: rumur could not translate the model (see $log)"
        status=1
        continue
    fi

    if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$label" "$out/$label.c" -lpthread >>"$log" 2>&1; then
        echo "FAIL $run: the verifier did not compile (see $log)"
        status=1
        continue
    fi

    # A model that needs more than five minutes has grown past its purpose and must be cut down.
    timeout 300 "$out/$label" >>"$log" 2>&1
    code=$?
    if [ $code -eq 124 ]; then
        echo "FAIL $run: ran past five minutes (see $log)"
        status=1
    elif [ $code -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "FAIL $run: exit $code (see $log)"
        status=1
    else
        echo "PASS $run: $(grep -E 'states, .* rules fired' "$log" | tail -1 | tr -s ' \t' ' ')"
    fi
done

exit $status
