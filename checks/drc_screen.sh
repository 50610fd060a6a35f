#!/bin/bash
# Which windows the sign-off drc check draws for one seed. The run is started with its own output folder
# and stopped as soon as its window files are cut, before the deck runs on them, so it judges nothing;
# the windows are then read from the files (checks/drc_draws.py tiles) and the folder removed.
# usage: checks/drc_screen.sh SEED LIST_FOLDER [CONFIGURATION]
set -u
seed=$1
lists=$2
config=${3:-signoff/granadilla.toml}
out=build/signoff/drc_screen_$(basename "$config" .toml)_run$seed
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
mkdir -p "$lists"
[ -s "$lists/$seed.txt" ] && exit 0
rm -rf "$out"
setsid signoff run "$config" --only drc --seed "$seed" -j 1 --out "$out" > "$lists/$seed.log" 2>&1 &
pid=$!
waited=0
# the deck's command files appear once every window file is written
while kill -0 $pid 2>/dev/null && ! ls "$out"/drc/window*.log.cmd >/dev/null 2>&1; do
    sleep 2
    waited=$((waited + 2))
    if [ $waited -gt 900 ]; then echo "seed $seed: no window cut in 900 s" >> "$lists/$seed.log"; break; fi
done
cut=$(ls "$out"/drc/window*.log.cmd 2>/dev/null | wc -l)
kill -- -$pid 2>/dev/null
sleep 1
kill -9 -- -$pid 2>/dev/null
wait $pid 2>/dev/null
status=1
if [ "$cut" -gt 0 ] && $python checks/drc_draws.py tiles "$out" > "$lists/$seed.tmp" 2>> "$lists/$seed.log"; then
    mv "$lists/$seed.tmp" "$lists/$seed.txt"
    status=0
else
    echo "seed $seed: windows not read" >> "$lists/$seed.log"
    rm -f "$lists/$seed.tmp"
fi
rm -rf "$out"
exit $status
