#!/bin/sh
exec laypnr -exit "$@"
