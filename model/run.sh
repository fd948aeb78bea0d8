#!/bin/bash
# Murphi checks of the link protocol

set -u
here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
only=${1:-all}
misses=0
mkdir -p "$work"

for tool in rumur gcc timeout; do
    command -v $tool > /dev/null || { echo "model: $tool not found"; exit 1; }
done

# Runs as NAME MODEL EXPECT SETTINGS. EXPECT is "pass" or the text of the
# property that must fail. SETTINGS are NAME=VALUE pairs for the constants.
runs=(
    # Link messages: retry, NAK, pointers, credits and timestamps with lost flits
    "link_retry link_messages.m pass"
    # Link messages: recovery and restripe with lane faults
    "link_lanes link_messages.m pass FLITS=2 RESPONSES=0 START=7 CRC_FAILS=2 LANE_FAULTS=true"
    # Counterexamples, each with one fix or decision taken out again
    "link_no_duplicate_ack link_messages.m link_down_after_a_replay_that_no_fault_disturbed FLITS=1 RESPONSES=0 FAULTS=1 FIX_DUPLICATE_ACK=false FIX_REFRESH=false"
    "link_no_refresh link_messages.m link_settles_or_is_down RESPONSES=0 FAULTS=1 FIX_REFRESH=false"
    "link_stale_patterns link_messages.m TRAIN_run_outside_recovery FLITS=1 RESPONSES=0 START=7 CRC_FAILS=2 LANE_FAULTS=true IGNORE_STALE_PATTERNS=false"
    "link_request_dropped link_messages.m recovery_ended_on_a_lane_map_that_the_partner_does_not_use FLITS=1 RESPONSES=0 START=7 CRC_FAILS=2 LANE_FAULTS=true KEEP_REQUEST=false"
    "link_no_timestamps link_messages.m ACK_pointer_moved_backwards TIMESTAMP_RULE=false"

    # Training and restart with three clear TRAIN blocks after every restart, as
    # the link controller has it, and with two. The round trip is below the clear
    # blocks in the passing runs and above them in the failing ones.
    "train_three_blocks link_training.m pass CLEAR_BLOCKS=3 CHANNEL=3 RATE_SLACK=3"
    "train_three_blocks_live link_training.m pass CLEAR_BLOCKS=3 WINDOW=1 RATE_SLACK=0 CHECK_DELIVERY=false CHECK_EARLY=false"
    "train_two_blocks link_training.m pass CLEAR_BLOCKS=2 CHANNEL=2 RATE_SLACK=2"
    "train_three_blocks_slow link_training.m flit_sent_in_a_session_that_began_before_its_sender_saw_the_end CLEAR_BLOCKS=3 CHANNEL=3 RATE_SLACK=4"
    "train_two_blocks_slow link_training.m flit_sent_in_a_session_that_began_before_its_sender_saw_the_end CLEAR_BLOCKS=2 CHANNEL=2 RATE_SLACK=3"
    # Each mended rule taken out again, with three clear blocks. The window
    # freshness is no longer needed, so that run passes.
    "train_no_stale_clear link_training.m flit_of_a_session_that_ended CLEAR_BLOCKS=3 CHANNEL=3 RATE_SLACK=3 CHECK_EARLY=false CHECK_LIVENESS=false STALE_CLEAR=false"
    "train_restart_needs_data link_training.m both_ends_come_up CLEAR_BLOCKS=3 CHANNEL=2 RATE_SLACK=2 WINDOW=1 CHECK_DELIVERY=false CHECK_EARLY=false RESTART_WITHOUT_DATA=false"
    "train_no_fresh_window link_training.m pass CLEAR_BLOCKS=3 CHANNEL=3 RATE_SLACK=3 FRESH_WINDOW=false"
    # Superseded: the rules before the clear blocks
    "train_sessions link_training.m pass CLEAR_BLOCKS=0 CHANNEL=2 RATE_SLACK=2 CHECK_EARLY=false CHECK_LIVENESS=false"
    "train_short_down link_training.m both_ends_come_up CLEAR_BLOCKS=0 CHANNEL=2 RATE_SLACK=2 WINDOW=1 CHECK_DELIVERY=false CHECK_EARLY=false"
    "train_stale_evidence link_training.m flit_sent_in_a_session_that_began_before_its_sender_saw_the_end CLEAR_BLOCKS=0 CHANNEL=2 RATE_SLACK=2"
    # Superseded: one clear block
    "train_one_block link_training.m pass CLEAR_BLOCKS=1 CHANNEL=1 RATE_SLACK=1"
    "train_one_block_live link_training.m pass CLEAR_BLOCKS=1 WINDOW=1 RATE_SLACK=0 CHECK_DELIVERY=false CHECK_EARLY=false"
    "train_one_block_slow link_training.m flit_sent_in_a_session_that_began_before_its_sender_saw_the_end CLEAR_BLOCKS=1 CHANNEL=2 RATE_SLACK=2"

    # Window and replay pipeline, cycle by cycle
    "window_wide window_pipeline.m pass"
    "window_faults window_pipeline.m pass WINDOW=2 FLITS=4 FAULTS=2 CHECK_PROGRESS=true"
    "window_clean window_pipeline.m pass FLITS=4 FAULTS=0 CHECK_PROGRESS=true"
    "window_no_bypass window_pipeline.m flit_released_out_of_order_or_twice WINDOW=2 FLITS=4 BYPASS_WRITE_STAGE=false"
    "window_nak_from_ack window_pipeline.m NAK_names_a_flit_that_was_received WINDOW=2 FLITS=4 NAK_FROM_HIGH_MARK=false"
    "window_skid_full window_pipeline.m R_skid_buffer_overflow WINDOW=2 FLITS=4 SKID_COUNTS_IN_FLIGHT=false"
)

# Write the source of one run with its settings applied. A counterexample
# runs on one thread, so that the search, and the first error found, is
# always the same.
prepare() {
    local name=$1 model=$2 count=$threads setting key value
    [ "$3" = pass ] || count=1
    shift 3
    cp "$here/$model" "$work/$name.m"
    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        if [ "$(grep -c "^  $key: " "$work/$name.m")" != 1 ]; then
            echo "$name: no constant $key in $model"
            return 1
        fi
        sed -i "s/^  $key: .*;/  $key: $value;/" "$work/$name.m"
    done
    rumur --threads "$count" --deadlock-detection off --pack-state off "$work/$name.m" -o "$work/$name.c" > "$work/$name.gen" 2>&1 \
        || { echo "$name: rumur failed, see $work/$name.gen"; return 1; }
}

compile() {
    local name=$1
    rm -f "$work/$name"
    gcc -std=c11 -O2 -mcx16 "$work/$name.c" -o "$work/$name" -lpthread > "$work/$name.cc" 2>&1 \
        || echo "$name: compile failed, see $work/$name.cc"
}

check() {
    local name=$1 expect=${3//_/ } start=$SECONDS status states found
    if [ ! -x "$work/$name" ]; then
        echo "$name: MISS, no verifier"
        misses=$((misses + 1))
        return
    fi
    timeout "$limit" "$work/$name" > "$work/$name.out" 2>&1
    status=$?
    states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$work/$name.out" | tail -1 | awk '{print $1}')
    found=$(grep -E 'Assertion failed|liveness property .* violated|[Ii]nvariant .* failed|out-of-range|undefined value' \
        "$work/$name.out" | head -1 | sed 's/^[[:space:]]*//')
    if [ $status -eq 124 ]; then
        echo "$name: MISS, no result within $limit s"
        misses=$((misses + 1))
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.out" && [ -n "$states" ]; then
            echo "$name: pass, $states states, $((SECONDS - start)) s"
        else
            echo "$name: MISS, ${found:-no result}, see $work/$name.out"
            misses=$((misses + 1))
        fi
    elif [ $status -ne 0 ] && echo "$found" | grep -qF "$expect"; then
        echo "$name: fails as expected ($expect), $states states, $((SECONDS - start)) s"
    else
        echo "$name: MISS, expected \"$expect\", got \"${found:-no error}\", see $work/$name.out"
        misses=$((misses + 1))
    fi
}

echo "model: $(rumur --version 2>&1 | head -1), $threads threads, results in $work"
begin=$SECONDS

# Select the runs of one model if asked
selected=()
for run in "${runs[@]}"; do
    case $only in
        all) selected+=("$run") ;;
        link|window|train) [[ $run == ${only}_* ]] && selected+=("$run") ;;
        *) echo "usage: model/run.sh [all|link|train|window]"; exit 1 ;;
    esac
done

# Generate every verifier, then compile them side by side
for run in "${selected[@]}"; do
    prepare $run || misses=$((misses + 1))
done
echo "model: compiling ${#selected[@]} verifiers"
jobs_running=0
for run in "${selected[@]}"; do
    set -- $run
    [ -f "$work/$1.c" ] || continue
    compile "$1" &
    jobs_running=$((jobs_running + 1))
    if [ $jobs_running -ge "$threads" ]; then
        wait -n
        jobs_running=$((jobs_running - 1))
    fi
done
wait
echo "model: compiled in $((SECONDS - begin)) s"

# Check them one after the other, each on all threads
for run in "${selected[@]}"; do
    check $run
done

echo "model: $((SECONDS - begin)) s in all"
if [ $misses -ne 0 ]; then
    echo "model: $misses MISS"
    exit 1
fi
echo "model: all checks as expected"
