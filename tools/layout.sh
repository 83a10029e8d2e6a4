#!/usr/bin/env bash
# Layout tool session
#
# Usage: tools/layout.sh SCRIPT LOG
# Runs a Tcl script in a batch session of the layout tool on four threads. The exit code is the session's.
set -u

script=$1
log=$2

LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads 4 -no_splash -exit "$script" > "$log" 2>&1
