#!/usr/bin/env python3
"""Tests flow/slot.py in a folder of its own: checks take the slots first come, first served, behind chain runs.

    test_slot.py [SLOT_PY]     SLOT_PY defaults to flow/slot.py beside this file

Five cases, each with short sleeps in place of tool runs:
  order     a check that waits while another holds the slot starts before a run that asks only when the holder
            ends, even though the waiter polls slowly and the late run asks at once;
  two       once build/slots/chain.done exists, the two oldest checks run side by side and the third after them;
  stale     a ticket left by a process that has ended does not hold back a check;
  chain     before build/slots/chain.done, a second chain run takes the check slot beside the first, and a chain run
            that asks while a check waits starts ahead of that check;
  handover  a chain run that asks 0.3 s after another ended, as make starts the stage that waited for it, takes the
            slot that the ended run freed ahead of a check that was waiting for it.
Prints one line a case and SLOT TEST PASS, or FAIL and exits 1. A case that does not end in time fails.
"""
import os
import subprocess
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
TIMEOUT_S = 60


def start(slot_py, folder, name, sleep_s, poll_s, then=None, kind='check', then_kind='check', then_after_s=0):
    """Starts slot.py KIND with a command that notes its start and sleeps; 'then' asks again, as THEN_KIND,
    THEN_AFTER_S seconds after it ends."""
    note = f'echo {name} \\$(date +%s%N) >> {folder}/order; sleep {sleep_s}'
    script = f'{sys.executable} {slot_py} {kind} sh -c "{note}"'
    if then:
        name2, sleep2 = then
        note2 = f'echo {name2} \\$(date +%s%N) >> {folder}/order; sleep {sleep2}'
        script += (f' && sleep {then_after_s} && SLOT_POLL_S=0.05 {sys.executable} {slot_py} {then_kind} '
                   f'sh -c "{note2}"')
    env = dict(os.environ, SLOT_DIR=folder, SLOT_POLL_S=str(poll_s), SLOT_GRACE_S='1')
    return subprocess.Popen(['sh', '-c', script], env=env)


def starts(folder):
    path = os.path.join(folder, 'order')
    if not os.path.exists(path):
        return {}
    result = {}
    for line in open(path):
        name, stamp = line.split()
        result[name] = int(stamp) / 1e9
    return result


def finish(processes):
    deadline = time.time() + TIMEOUT_S
    for process in processes:
        try:
            process.wait(timeout=max(0.1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            return False
    return all(process.returncode == 0 for process in processes)


def case_order(slot_py, folder):
    # The waiter polls at 0.9 and 2.4 s, the holder ends at about 2.1 s, and the late run asks then.
    holder = start(slot_py, folder, 'holder', 2, 0.05, then=('late', 0.1))
    time.sleep(0.9)
    waiter = start(slot_py, folder, 'waiter', 0.1, 1.5)
    if not finish([holder, waiter]):
        return False, 'a run failed or did not end in time'
    seen = starts(folder)
    if set(seen) != {'holder', 'late', 'waiter'}:
        return False, f'runs seen: {sorted(seen)}'
    ok = seen['waiter'] < seen['late']
    return ok, f"waiter started {seen['waiter'] - seen['holder']:.2f} s, late run {seen['late'] - seen['holder']:.2f} s after the holder"


def case_two(slot_py, folder):
    open(os.path.join(folder, 'chain.done'), 'w').close()
    runs = []
    for name in ('first', 'second', 'third'):
        runs.append(start(slot_py, folder, name, 1.5, 0.05))
        time.sleep(0.2)
    if not finish(runs):
        return False, 'a run failed or did not end in time'
    seen = starts(folder)
    if set(seen) != {'first', 'second', 'third'}:
        return False, f'runs seen: {sorted(seen)}'
    side_by_side = seen['second'] - seen['first'] < 1.0
    after = seen['third'] - seen['first'] >= 1.4
    return side_by_side and after, (f"second {seen['second'] - seen['first']:.2f} s, third "
                                    f"{seen['third'] - seen['first']:.2f} s after the first")


def case_stale(slot_py, folder):
    queue = os.path.join(folder, 'queue')
    os.makedirs(queue, exist_ok=True)
    ended = subprocess.Popen(['true'])
    ended.wait()
    open(os.path.join(queue, f'1-{0:020d}-{ended.pid}'), 'w').close()
    run = start(slot_py, folder, 'run', 0.1, 0.05)
    if not finish([run]):
        return False, 'the check did not run in time'
    left = os.listdir(queue)
    return not left and 'run' in starts(folder), f'tickets left: {left}'


def case_chain(slot_py, folder):
    runs = [start(slot_py, folder, 'first', 1.5, 0.05, kind='chain')]
    time.sleep(0.2)
    runs.append(start(slot_py, folder, 'second', 1.5, 0.05, kind='chain'))
    time.sleep(0.2)
    runs.append(start(slot_py, folder, 'check', 0.1, 0.05))
    time.sleep(0.2)
    runs.append(start(slot_py, folder, 'late', 0.1, 0.05, kind='chain'))
    if not finish(runs):
        return False, 'a run failed or did not end in time'
    seen = starts(folder)
    if set(seen) != {'first', 'second', 'check', 'late'}:
        return False, f'runs seen: {sorted(seen)}'
    side_by_side = seen['second'] - seen['first'] < 1.0
    ahead = seen['late'] < seen['check'] and seen['check'] - seen['first'] >= 1.4
    return side_by_side and ahead, (f"second {seen['second'] - seen['first']:.2f} s, late chain run "
                                    f"{seen['late'] - seen['first']:.2f} s, check {seen['check'] - seen['first']:.2f} s "
                                    f"after the first")


def case_handover(slot_py, folder):
    # 'first' holds the chain's slot for 3 s; 'holder', a chain run in the check slot, ends at about 1 s, and the
    # next stage asks 0.3 s later, while 'check' has polled for the check slot since 0.4 s.
    runs = [start(slot_py, folder, 'first', 3, 0.05, kind='chain')]
    time.sleep(0.2)
    runs.append(start(slot_py, folder, 'holder', 1, 0.05, kind='chain', then=('next', 0.1), then_kind='chain',
                      then_after_s=0.3))
    time.sleep(0.2)
    runs.append(start(slot_py, folder, 'check', 0.1, 0.05))
    if not finish(runs):
        return False, 'a run failed or did not end in time'
    seen = starts(folder)
    if set(seen) != {'first', 'holder', 'next', 'check'}:
        return False, f'runs seen: {sorted(seen)}'
    ahead = seen['next'] < seen['check'] and seen['next'] - seen['first'] < 2.5
    return ahead, (f"next chain run {seen['next'] - seen['first']:.2f} s, check {seen['check'] - seen['first']:.2f} s "
                   f"after the first")


def main(argv):
    slot_py = os.path.abspath(argv[1]) if len(argv) > 1 else os.path.join(HERE, 'slot.py')
    failed = False
    for name, case in (('order', case_order), ('two', case_two), ('stale', case_stale),
                       ('chain', case_chain), ('handover', case_handover)):
        with tempfile.TemporaryDirectory() as folder:
            try:
                ok, text = case(slot_py, folder)
            except Exception as error:  # a case that cannot run fails
                ok, text = False, f'{type(error).__name__}: {error}'
        print(f'{name:8s} {"PASS" if ok else "FAIL"}  {text}')
        failed |= not ok
    print('SLOT TEST FAIL' if failed else 'SLOT TEST PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
