#!/usr/bin/env python3
"""Runs a command in one of the two tool slots of make signoff, each of THREADS threads.

    slot.py chain CMD...   waits for either slot, ahead of every waiting check
    slot.py check CMD...   waits for the check slot, or for the chain's once the chain has ended

The chain (the partition, the top, the reduced revision and the ECO revisions, stage by stage) owns one slot that
no check takes until build/slots/chain.done exists, so that a stage never waits behind a sign-off run or an own
check there. Where two levels of the chain can run at once (the two tops once the partition's views exist, and the
two ECO revisions), the second stage takes the check slot as well: a chain run's ticket goes ahead of every check's,
so a check starts only in a slot that no chain run is waiting for. make -j then only needs more job slots than
there are commands waiting. Each command's wait, start and end go to build/slots/log, one line each, so that a
run's times by stage can be read from it.

Runs take their slots first come, first served within their kind: each waiting run holds a ticket in
build/slots/queue, and only the oldest live tickets, one for each slot that the run may take, try the locks.
Without the tickets a run that asked again as soon as it ended took the slot ahead of checks that had polled for
it for two hours.
A chain run that ends frees its slot before make can start the stage that waited for it, so until the chain has
ended a check takes no slot within GRACE_S of a chain run's end (build/slots/chain.handover): without that, the
top's sign-off took the check slot as the top's last view freed it, and the reduced revision's cut, which asked
under a second later, waited for the sign-off run.
SLOT_DIR, SLOT_POLL_S and SLOT_GRACE_S replace the folder, the polling period and the grace, for flow/test_slot.py.
"""
import fcntl
import os
import shlex
import subprocess
import sys
import time

SLOTS = os.environ.get('SLOT_DIR') or os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'build', 'slots')
POLL_S = float(os.environ.get('SLOT_POLL_S', '5'))
GRACE_S = float(os.environ.get('SLOT_GRACE_S', '10'))


def stamp():
    return time.strftime('%Y-%m-%d %H:%M:%S')


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        pass
    return True


def waiting(queue):
    """The live tickets, chain runs first, each kind oldest first. A ticket whose process has ended is removed."""
    tickets = []
    for name in os.listdir(queue):
        try:
            rank, stamp_ns, pid = (int(part) for part in name.split('-'))
        except ValueError:
            continue
        if alive(pid):
            tickets.append((rank, stamp_ns, pid, name))
        else:
            try:
                os.remove(os.path.join(queue, name))
            except FileNotFoundError:
                pass
    return [name for _, _, _, name in sorted(tickets)]


def handing_over():
    """True while a chain run ended less than GRACE_S ago and the chain has not ended."""
    if os.path.exists(os.path.join(SLOTS, 'chain.done')):
        return False
    try:
        ended = os.path.getmtime(os.path.join(SLOTS, 'chain.handover'))
    except FileNotFoundError:
        return False
    return time.time() - ended < GRACE_S


def take(kind, handles):
    """Blocks until a slot is held and returns its name."""
    queue = os.path.join(SLOTS, 'queue')
    os.makedirs(queue, exist_ok=True)
    rank = 0 if kind == 'chain' else 1
    ticket = f'{rank}-{time.time_ns():020d}-{os.getpid()}'
    open(os.path.join(queue, ticket), 'w').close()
    try:
        while True:
            if kind == 'chain' or os.path.exists(os.path.join(SLOTS, 'chain.done')):
                names = ['chain', 'check'] if kind == 'chain' else ['check', 'chain']
            else:
                names = ['check']
            if ticket in waiting(queue)[:len(names)] and (kind == 'chain' or not handing_over()):
                for name in names:
                    try:
                        fcntl.flock(handles[name], fcntl.LOCK_EX | fcntl.LOCK_NB)
                        return name
                    except BlockingIOError:
                        pass
            time.sleep(POLL_S)
    finally:
        os.remove(os.path.join(queue, ticket))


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
    if kind == 'chain':
        with open(os.path.join(SLOTS, 'chain.handover'), 'w') as handle:
            handle.write(stamp() + '\n')
    with open(os.path.join(SLOTS, 'log'), 'a') as log:
        log.write(f'{kind}\t{slot}\t{asked}\t{started}\t{stamp()}\t{code}\t{shlex.join(command)[:300]}\n')
    return code if code >= 0 else 128 - code


if __name__ == '__main__':
    sys.exit(main(sys.argv))
