#!/bin/bash
# Murphi model run

# usage: murphi_run.sh NAME MODEL [EDIT.sed ...] [--expect MESSAGE]
set -u
name=$1
source=$2
shift 2
expect=""
edits=()
while [ $# -gt 0 ]; do
    case $1 in
        --expect) expect=$2; shift 2 ;;
        *) edits+=(-f "$1"); shift ;;
    esac
done
out=build/model
mkdir -p $out

fail() {
    echo "FAIL $name: $1"
    exit 1
}

command -v rumur > /dev/null || fail "rumur is not installed (apt-get install -y rumur)"

# apply the edits, which must change the model
sed -e '' "${edits[@]}" "$source" > $out/$name.m || fail "sed"
if [ ${#edits[@]} -gt 0 ] && cmp -s "$source" $out/$name.m; then
    fail "the edits leave $source unchanged"
fi

echo "$name: generating and compiling the verifier"
rumur --deadlock-detection stuck --threads 4 --quiet --output $out/$name.c $out/$name.m \
    || fail "rumur"
cc -O2 -mcx16 -o $out/$name $out/$name.c -lpthread || fail "cc"

echo "$name: checking"
start=$(date +%s)
timeout 300 $out/$name > $out/$name.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -m1 -o '[0-9]* states, [0-9]* rules fired' $out/$name.log)

[ $status -eq 124 ] && fail "time-out after 300 s"
if [ -n "$expect" ]; then
    [ $status -eq 1 ] || fail "expected a failure, exit status $status"
    grep -qF "$expect" $out/$name.log || fail "failed, but not with \"$expect\""
    echo "$name: fails as expected with \"$expect\" ($summary, $seconds s)"
else
    [ $status -eq 0 ] || fail "$(grep -m1 -E 'failed|error' $out/$name.log), see $out/$name.log"
    grep -q "No error found" $out/$name.log || fail "no verdict in $out/$name.log"
    echo "$name: no error found ($summary, $seconds s)"
fi
