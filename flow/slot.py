#!/usr/bin/env python3
"""Runs a command in one of the two tool slots of make signoff, each of THREADS threads.

    slot.py chain CMD...   waits for the chain's slot, which the flow's stages take one at a time
    slot.py check CMD...   waits for the check slot, or for the chain's once the chain has ended

The chain (the partition, the top and the reduced revision, stage by stage) has a slot that no check takes until
build/slots/chain.done exists, so that no stage of the chain waits behind a sign-off run or an own check. make -j
then only needs more job slots than there are commands waiting. Each command's wait, start and end go to
build/slots/log, one line each, so that a run's times by stage can be read from it.
"""
import fcntl
import os
import shlex
import subprocess
import sys
import time

SLOTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'build', 'slots')
POLL_S = 5


def stamp():
    return time.strftime('%Y-%m-%d %H:%M:%S')


def take(kind, handles):
    """Blocks until a slot is held and returns its name."""
    if kind == 'chain':
        fcntl.flock(handles['chain'], fcntl.LOCK_EX)
        return 'chain'
    while True:
        for name in ('check', 'chain'):
            if name == 'chain' and not os.path.exists(os.path.join(SLOTS, 'chain.done')):
                continue
            try:
                fcntl.flock(handles[name], fcntl.LOCK_EX | fcntl.LOCK_NB)
                return name
            except BlockingIOError:
                pass
        time.sleep(POLL_S)


def main(argv):
    if len(argv) < 3 or argv[1] not in ('chain', 'check'):
        sys.stderr.write('usage: slot.py chain|check COMMAND...\n')
        return 2
    kind, command = argv[1], argv[2:]
    os.makedirs(SLOTS, exist_ok=True)
    handles = {name: open(os.path.join(SLOTS, name + '.lock'), 'a') for name in ('chain', 'check')}
    asked = stamp()
    slot = take(kind, handles)
    started = stamp()
    code = subprocess.call(command)
    with open(os.path.join(SLOTS, 'log'), 'a') as log:
        log.write(f'{kind}\t{slot}\t{asked}\t{started}\t{stamp()}\t{code}\t{shlex.join(command)[:300]}\n')
    return code if code >= 0 else 128 - code


if __name__ == '__main__':
    sys.exit(main(sys.argv))
