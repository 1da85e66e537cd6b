#!/bin/bash
# Runs a command once one of N slots is free
# usage: slot.sh FOLDER N COMMAND...
set -u
folder=$1
slots=$2
shift 2
mkdir -p $folder
while true; do
    for slot in $(seq 1 $slots); do
        exec {lock}> $folder/$slot.lock
        if flock -n $lock; then
            "$@"
            status=$?
            exec {lock}>&-
            exit $status
        fi
        exec {lock}>&-
    done
    sleep 30
done
