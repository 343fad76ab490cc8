import copy
import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import wde_model  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))


def model_result(case):
    return json.loads(json.dumps(wde_model.run_case(case)))


def test_cases_present():
    assert len(CASES) >= 6


@pytest.mark.parametrize("path", CASES, ids=[p.stem for p in CASES])
def test_case_matches_hand_worked_values(path):
    case = wde_model.load_case(path)
    assert case.expected, f"{path.name} has no expected values"
    assert wde_model.mismatches(case.expected, model_result(case)) == []


def test_changed_word_is_reported():
    case = wde_model.load_case(ROOT / "tests" / "cases" / "frame_40_unaligned.json")
    expected = copy.deepcopy(case.expected)
    expected["frames"]["2"][0]["words"][4] = "0x0f0e0d0c0b0a0907"
    found = wde_model.mismatches(expected, model_result(case))
    assert found == ["expected.frames.2[0].words[4]: expected 0x0f0e0d0c0b0a0907, model gives 0x0f0e0d0c0b0a0908"]


def test_status_codes_follow_package():
    assert wde_model.STATUS_CODES["OK"] == 0
    assert set(wde_model.STATUS_CODES) == {"OK", "CONTEXT_INVALID", "OFFSET_MISMATCH", "LENGTH_ERROR", "BAD_KIND",
                                          "SGL_SHORT", "HOST_ERROR", "OPEN_REJECTED", "LINK_RESET"}
    assert len(set(wde_model.STATUS_CODES.values())) == len(wde_model.STATUS_CODES)


def test_descriptor_reserved_bits_ignored():
    descriptor = wde_model.Descriptor(kind=1, context=0xA5, tptt=0xBEEF, offset=0x01020304, length=0x00FFFFFF)
    reserved = (0x3F << 10) | (0xFFFFFFFF << 96)
    assert wde_model.Descriptor.from_bits(descriptor.to_bits() | reserved) == descriptor


def test_context_words_round_trip():
    context = wde_model.Context(destination=0x5000C50012345678, initiator_tag=0xFFFF, port=7, valid=True,
                                first_burst=True, first_sge=511, sge_count=512, hashed_destination=0xFFFFFF,
                                expected_length=0xFFFFFFFF, next_offset=0x12345678)
    assert wde_model.Context.from_words(context.to_words()) == context
    assert context.to_words()[1] == 0xFFFFFF803FFFFFFF


def test_link_reset_between_grants_is_refused(tmp_path):
    case = json.loads((ROOT / "tests" / "cases" / "link_events.json").read_text())
    case["sequence"][1]["after_frames"] = 3
    path = tmp_path / "boundary.json"
    path.write_text(json.dumps(case))
    with pytest.raises(wde_model.CaseError):
        wde_model.run_case(wde_model.load_case(path))


def test_command_line_prints_frames(capsys):
    assert wde_model.main([str(ROOT / "tests" / "cases" / "frame_40_unaligned.json")]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert "port 2 frame offset 0 length 40 fill 0 words 8" in lines
    assert "    7 0x2726252423222120 keep 11 eof" in lines


def test_rejected_reopen_with_later_grants_is_refused(tmp_path):
    case = json.loads((ROOT / "tests" / "cases" / "link_events.json").read_text())
    sequence = case["sequence"]
    second_close = sequence.index({"event": "link_close", "port": 6, "after_frames": 4})
    sequence.insert(second_close, {"descriptor": {"context": 42, "tptt": "0x4202", "offset": 2048, "length": 16}})
    case["contexts"]["42"]["expected_length"] = 2064
    path = tmp_path / "reopen.json"
    path.write_text(json.dumps(case))
    with pytest.raises(wde_model.CaseError, match="rejected reopen"):
        wde_model.run_case(wde_model.load_case(path))


def test_list_ending_with_a_frame_sends_nothing_of_it():
    result = model_result(wde_model.load_case(ROOT / "tests" / "cases" / "sgl_ends_at_frame_end.json"))
    assert sorted(result["frames"]) == ["1"]
    assert len(result["frames"]["1"]) == 1


def edited_case(tmp_path, name, edit):
    case = json.loads((ROOT / "tests" / "cases" / name).read_text())
    edit(case)
    path = tmp_path / name
    path.write_text(json.dumps(case))
    return wde_model.load_case(path)


def test_failure_without_planned_count_is_refused(tmp_path):
    case = edited_case(tmp_path, "failed_after_frames.json", lambda c: c["sequence"][0].pop("planned_at_failure"))
    with pytest.raises(wde_model.CaseError, match="tptt 0x6001 ends OPEN_REJECTED with 0 to 6 frames planned"):
        wde_model.run_case(case)


@pytest.mark.parametrize("step, count, message", [
    (1, 2, "tptt 0x6101 ends HOST_ERROR: planned_at_failure 2 is outside 3 to 10"),
    (0, 7, "tptt 0x6001 ends OPEN_REJECTED: planned_at_failure 7 is outside 0 to 6"),
    (2, 1, "tptt 0x6002 gives planned_at_failure but ends OK"),
])
def test_impossible_planned_count_is_refused(tmp_path, step, count, message):
    case = edited_case(tmp_path, "failed_after_frames.json",
                       lambda c: c["sequence"][step].update(planned_at_failure=count))
    with pytest.raises(wde_model.CaseError, match=message):
        wde_model.run_case(case)


def test_queued_grant_planned_before_the_head_is_refused(tmp_path):
    case = edited_case(tmp_path, "failure_before_first_frame.json",
                       lambda c: c["sequence"][3].update(planned_at_failure=1))
    with pytest.raises(wde_model.CaseError, match="tptt 0x7102 ends LINK_RESET: planned_at_failure 1 is outside 0 to 0"):
        wde_model.run_case(case)


def test_link_reset_shares_the_port_slots(tmp_path):
    def edit(case):
        case["sequence"][2]["planned_at_failure"] = 4
        case["sequence"][3]["planned_at_failure"] = 2
    result = model_result(edited_case(tmp_path, "failure_before_first_frame.json", edit))
    assert [read["address"] for read in result["reads"]["6"]] == [
        "0xa00000", "0xa00400", "0xa00800", "0xa00c00", "0xa01000", "0xa01400", "0xa01800"]

    def overfull(case):
        case["contexts"]["71"]["expected_length"] = 16384
        case["sges"]["210"]["length"] = 16384
        case["sequence"][2]["descriptor"]["length"] = 8192
        case["sequence"][3]["descriptor"]["offset"] = 8192
        case["sequence"][5]["descriptor"]["offset"] = 10240
        case["sequence"][2]["planned_at_failure"] = 8
        case["sequence"][3]["planned_at_failure"] = 2
    with pytest.raises(wde_model.CaseError, match="tptt 0x7102 ends LINK_RESET: planned_at_failure 2 is outside 0 to 1"):
        wde_model.run_case(edited_case(tmp_path, "failure_before_first_frame.json", overfull))
