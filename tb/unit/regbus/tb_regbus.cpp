// Unit testbench of the register bus: a host on the RGMII pins and a
// register file on the master port, both in C++ around the Verilated RTL.
#include "Vregbus_top.h"
#include "Vregbus_top__Dpi.h"
#include "regbus_fault_targets.h"
#include "svdpi.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

typedef std::vector<uint8_t> Bytes;

static const uint64_t BOARD_MAC = 0x025A54524701ull;
static const uint32_t BOARD_IP = 0xC0A80132u;  // 192.168.1.50
static const uint16_t BOARD_PORT = 23124;

static int passed = 0;
static int failed = 0;

static void check(bool ok, const std::string& what) {
    if (ok) {
        passed++;
    } else {
        failed++;
        std::printf("FAIL %s\n", what.c_str());
    }
}

// frame helpers

static uint32_t crc32(const Bytes& data) {
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t value : data) {
        crc ^= value;
        for (int k = 0; k < 8; k++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
    }
    return ~crc;
}

static void put16(Bytes& out, uint32_t value) {
    out.push_back(value >> 8);
    out.push_back(value);
}

static void put32(Bytes& out, uint32_t value) {
    put16(out, value >> 16);
    put16(out, value);
}

static void put48(Bytes& out, uint64_t value) {
    put16(out, value >> 32);
    put32(out, value);
}

static uint32_t get16(const Bytes& in, size_t at) { return (in[at] << 8) | in[at + 1]; }
static uint32_t get32(const Bytes& in, size_t at) { return (get16(in, at) << 16) | get16(in, at + 2); }
static uint64_t get48(const Bytes& in, size_t at) { return ((uint64_t)get16(in, at) << 32) | get32(in, at + 2); }

static uint16_t ones_sum(const Bytes& data, size_t from, size_t length, uint32_t start = 0) {
    uint32_t sum = start;
    for (size_t i = 0; i < length; i++) sum += (i % 2 == 0) ? data[from + i] << 8 : data[from + i];
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return sum;
}

struct Client {
    uint64_t mac;
    uint32_t ip;
    uint16_t port;
};

struct Operation {
    bool write;
    uint16_t address;
    uint32_t data;
};

static Bytes request_payload(uint32_t session, uint32_t sequence, const std::vector<Operation>& ops) {
    Bytes p;
    put16(p, 0x5A54);
    p.push_back(1);
    p.push_back(1);
    put32(p, session);
    put32(p, sequence);
    p.push_back(ops.size());
    p.push_back(0);
    put16(p, 0);
    for (const Operation& op : ops) {
        p.push_back(op.write ? 2 : 1);
        p.push_back(0);
        put16(p, op.address);
        put32(p, op.write ? op.data : 0);
    }
    return p;
}

// Ethernet, IPv4 and UDP around a payload, padded, without FCS
static Bytes udp_frame(const Client& c, const Bytes& payload, uint16_t port = BOARD_PORT, bool udp_checksum = true) {
    Bytes f;
    put48(f, BOARD_MAC);
    put48(f, c.mac);
    put16(f, 0x0800);
    size_t ip_at = f.size();
    put16(f, 0x4500);
    put16(f, 20 + 8 + payload.size());
    put16(f, 0x1234);
    put16(f, 0x4000);
    put16(f, 0x4011);
    put16(f, 0);
    put32(f, c.ip);
    put32(f, BOARD_IP);
    uint16_t ip_check = ~ones_sum(f, ip_at, 20);
    f[ip_at + 10] = ip_check >> 8;
    f[ip_at + 11] = ip_check;
    size_t udp_at = f.size();
    put16(f, c.port);
    put16(f, port);
    put16(f, 8 + payload.size());
    put16(f, 0);
    f.insert(f.end(), payload.begin(), payload.end());
    if (udp_checksum) {
        uint32_t pseudo = (c.ip >> 16) + (c.ip & 0xFFFF) + (BOARD_IP >> 16) + (BOARD_IP & 0xFFFF) + 17 +
                          8 + payload.size();
        uint16_t sum = ~ones_sum(f, udp_at, 8 + payload.size(), pseudo);
        if (sum == 0) sum = 0xFFFF;
        f[udp_at + 6] = sum >> 8;
        f[udp_at + 7] = sum;
    }
    while (f.size() < 60) f.push_back(0);
    return f;
}

static Bytes arp_request(const Client& c, uint32_t target) {
    Bytes f;
    put48(f, 0xFFFFFFFFFFFFull);
    put48(f, c.mac);
    put16(f, 0x0806);
    put16(f, 1);
    put16(f, 0x0800);
    f.push_back(6);
    f.push_back(4);
    put16(f, 1);
    put48(f, c.mac);
    put32(f, c.ip);
    put48(f, 0);
    put32(f, target);
    while (f.size() < 60) f.push_back(0);
    return f;
}

// simulation around the RTL

struct RegisterFile {
    std::map<uint16_t, uint32_t> value;
    std::map<uint16_t, int> writes;
    std::set<uint16_t> in_reset;
    std::set<uint16_t> silent;
    std::vector<std::pair<uint16_t, uint32_t>> log;
    int delay = 2;
    int waited = 0;
    bool acked = false;
};

// Every model gets a name of its own, so that each has its own DPI scope.
static std::string next_model_name() {
    static int models = 0;
    return models++ == 0 ? "TOP" : "B" + std::to_string(models);
}

static int target_index(const std::string& name) {
    for (int i = 0; i < FAULT_TARGETS; i++)
        if (name == fault_targets[i].name) return i;
    std::printf("no fault target %s\n", name.c_str());
    std::exit(2);
}

static int ram_index(const std::string& name) {
    for (int i = 0; i < FAULT_RAMS; i++)
        if (name == fault_rams[i].name) return i;
    std::printf("no RAM %s\n", name.c_str());
    std::exit(2);
}

class Bench {
public:
    const std::string model_name = next_model_name();
    Vregbus_top top{model_name.c_str()};
    VerilatedVcdC* trace = nullptr;
    uint64_t now = 0;
    RegisterFile registers;

    // clocks in ps
    const uint64_t rx_period;
    const uint64_t tx_period;
    const uint64_t ctrl_period = 16003;
    uint64_t next_rx = 1000;
    uint64_t next_tx = 500;
    uint64_t next_tx90;
    uint64_t next_ctrl = 3000;

    // Rising edges of each Ethernet clock are counted. A release is the
    // first rising edge that samples the reset low.
    uint64_t rx_cycles = 0;
    uint64_t rx_release = 0, tx_release_time = 0;
    uint64_t sfd_cycle = 0, sfd_time = 0;

    // line to the board, one nibble per rx clock edge, a byte starting on
    // a rising edge
    std::deque<uint8_t> line;
    bool second_nibble = false;

    // line from the board
    Bytes capture;
    bool capture_active = false;
    uint8_t low_nibble = 0;
    bool low_valid = false;
    std::deque<Bytes> received;
    int bad_frames = 0;
    int last_txc = 0;

    // reset controls, in cycles of each domain
    int hold_rx = 0, hold_tx = 0, hold_ctrl = 0;

    // called after every rising edge of the Ethernet clocks
    std::function<void()> on_rx_edge, on_tx_edge;

    // flip-flops and RAM words of the design, by the names of regbus_fault_targets.h
    void scope() { svSetScope(svGetScopeFromName((model_name + ".regbus_fault_top").c_str())); }
    void flip(int target, int bit) { scope(); fault_flip(target, bit); }
    uint64_t get(int target) { scope(); return fault_get(target); }
    uint64_t get(const std::string& name) { return get(target_index(name)); }
    void set(const std::string& name, uint64_t value) { scope(); fault_set(target_index(name), value); }
    void ram_flip(int ram, int word, int bit) { scope(); fault_ram_flip(ram, word, bit); }

    explicit Bench(uint64_t rx = 8000, uint64_t tx = 7999)
        : rx_period(rx), tx_period(tx), next_tx90(500 + tx / 4) {
        top.mac_address = BOARD_MAC;
        top.ip_address = BOARD_IP;
        top.eth_rx_rst = 1;
        top.eth_tx_rst = 7;
        top.ctrl_rst = 1;
        hold_rx = hold_tx = hold_ctrl = 20;
        top.eval();
    }

    // The delimiter's first nibble is marked, so that the edge sampling it
    // can be recorded. The mark is not driven on the pins.
    static const uint8_t SFD_MARK = 0x20;

    void send_frame(const Bytes& frame, bool corrupt_fcs = false) {
        Bytes wire(7, 0x55);
        wire.push_back(0xD5);
        wire.insert(wire.end(), frame.begin(), frame.end());
        uint32_t fcs = crc32(frame);
        if (corrupt_fcs) fcs ^= 1;
        for (int k = 0; k < 4; k++) wire.push_back(fcs >> (8 * k));
        for (uint8_t value : wire) {
            line.push_back(0x10 | (value & 0xF));
            line.push_back(0x10 | (value >> 4));
        }
        line[line.size() - 2 * wire.size() + 14] |= SFD_MARK;
        for (int k = 0; k < 24; k++) line.push_back(0);
    }

    // The delimiter of a frame sent on an idle line is sampled on the eighth
    // rising rx edge from now, so idle cycles go first to place it later.
    void send_frame_at(const Bytes& frame, uint64_t rising_edges_from_now) {
        for (uint64_t k = 8; k < rising_edges_from_now; k++) {
            line.push_back(0);
            line.push_back(0);
        }
        send_frame(frame);
    }

    // time of the n-th rising edge of a clock from now, n from 1
    uint64_t rx_rising_time(uint64_t n) const {
        uint64_t first = top.eth_rx_clk ? next_rx + rx_period / 2 : next_rx;
        return first + (n - 1) * rx_period;
    }

    uint64_t tx_rising_time(uint64_t n) const {
        uint64_t first = top.eth_tx_clk ? next_tx + (tx_period - tx_period / 2) : next_tx;
        return first + (n - 1) * tx_period;
    }

    // rising rx edges from now up to and including the first one after time t
    uint64_t rx_edges_until_after(uint64_t t) const {
        uint64_t n = 1;
        while (rx_rising_time(n) <= t) n++;
        return n;
    }

    void rx_edge(bool rising) {
        // The PHY changes data a quarter period before the edge, modelled by
        // setting it just before the edge.
        uint8_t next = 0;
        if (!line.empty() && (rising || second_nibble)) {
            next = line.front();
            line.pop_front();
            second_nibble = rising;
        } else {
            second_nibble = false;
        }
        top.rgmii_rxd = next & 0xF;
        top.rgmii_rx_ctl = (next >> 4) & 1;
        top.eval();
        top.eth_rx_clk = rising;
        if (rising) {
            rx_cycles++;
            if (next & SFD_MARK) {
                sfd_cycle = rx_cycles;
                sfd_time = now;
            }
        }
        if (rising && hold_rx > 0 && --hold_rx == 0) top.eth_rx_rst = 0;
        if (rising && !top.eth_rx_rst && !rx_release) rx_release = rx_cycles;
        if (top.eth_rx_rst) rx_release = 0;
        top.eval();
        if (rising && on_rx_edge) on_rx_edge();
    }

    void ctrl_edge() {
        top.ctrl_clk = 1;
        top.eval();
        if (hold_ctrl > 0 && --hold_ctrl == 0) top.ctrl_rst = 0;

        // register file, answering after a few cycles
        RegisterFile& r = registers;
        top.ack = 0;
        if (top.req && !r.acked) {
            if (++r.waited >= r.delay && !r.silent.count(top.address)) {
                top.ack = 1;
                r.acked = true;
                top.error = r.in_reset.count(top.address) ? 1 : 0;
                if (!top.error) {
                    if (top.write) {
                        r.value[top.address] = top.write_data;
                        r.writes[top.address]++;
                        r.log.push_back({top.address, top.write_data});
                    } else {
                        top.read_data = r.value.count(top.address) ? r.value[top.address] : 0;
                    }
                }
            }
        }
        if (!top.req) {
            r.waited = 0;
            r.acked = false;
        }
    }

    void tx_capture() {
        int txc = top.rgmii_txc;
        if (txc == last_txc) return;
        last_txc = txc;
        if (txc) {
            low_valid = top.rgmii_tx_ctl;
            low_nibble = top.rgmii_txd;
            if (!low_valid && capture_active) finish_capture();
        } else if (low_valid) {
            capture_active = true;
            capture.push_back(low_nibble | (top.rgmii_txd << 4));
        }
    }

    void finish_capture() {
        capture_active = false;
        Bytes wire = capture;
        capture.clear();
        size_t start = 0;
        while (start < wire.size() && start < 8 && wire[start] == 0x55) start++;
        if (start != 7 || wire.size() < 8 + 64 || wire[7] != 0xD5) {
            bad_frames++;
            return;
        }
        Bytes frame(wire.begin() + 8, wire.end() - 4);
        uint32_t fcs = 0;
        for (int k = 0; k < 4; k++) fcs |= (uint32_t)wire[wire.size() - 4 + k] << (8 * k);
        if (fcs != crc32(frame)) {
            bad_frames++;
            return;
        }
        received.push_back(frame);
    }

    void step() {
        uint64_t t = std::min(std::min(next_rx, next_tx), std::min(next_tx90, next_ctrl));
        now = t;
        if (t == next_rx) {
            bool rising = !top.eth_rx_clk;
            rx_edge(rising);
            next_rx += rx_period / 2;
        } else if (t == next_tx) {
            top.eth_tx_clk = !top.eth_tx_clk;
            if (top.eth_tx_clk && hold_tx > 0 && --hold_tx == 0) top.eth_tx_rst = 0;
            if (top.eth_tx_clk && !top.eth_tx_rst && !tx_release_time) tx_release_time = now;
            if (top.eth_tx_rst) tx_release_time = 0;
            top.eval();
            if (top.eth_tx_clk && on_tx_edge) on_tx_edge();
            next_tx += top.eth_tx_clk ? tx_period / 2 : tx_period - tx_period / 2;
        } else if (t == next_tx90) {
            top.eth_tx_clk90 = !top.eth_tx_clk90;
            top.eval();
            next_tx90 += top.eth_tx_clk90 ? tx_period / 2 : tx_period - tx_period / 2;
        } else {
            if (!top.ctrl_clk) {
                ctrl_edge();
            } else {
                top.ctrl_clk = 0;
                top.eval();
            }
            next_ctrl += ctrl_period / 2;
        }
        tx_capture();
        if (trace) trace->dump(now);
    }

    void run_for(uint64_t ps) {
        uint64_t end = now + ps;
        while (now < end) step();
    }

    bool run_until(const std::function<bool()>& done, uint64_t limit_ps) {
        uint64_t end = now + limit_ps;
        while (now < end) {
            if (done()) return true;
            step();
        }
        return done();
    }

    // resets in mid-traffic, counted in cycles of the domain
    void reset_rx(int cycles) { top.eth_rx_rst = 1; hold_rx = cycles; }
    void reset_tx(int cycles) { top.eth_tx_rst = 7; hold_tx = cycles; }
    void reset_ctrl(int cycles) { top.ctrl_rst = 1; hold_ctrl = cycles; }
};

// replies

struct Reply {
    bool ok = false;
    std::string problem;
    uint32_t session = 0, sequence = 0;
    int count = 0, status = 0;
    std::vector<int> op_code, op_status;
    std::vector<uint32_t> op_address, op_data;
};

static Reply parse_reply(const Bytes& f, const Client& c) {
    Reply r;
    auto fail = [&](const std::string& why) {
        r.problem = why;
        return r;
    };
    if (f.size() < 60) return fail("short frame");
    if (get48(f, 0) != c.mac || get48(f, 6) != BOARD_MAC || get16(f, 12) != 0x0800) return fail("Ethernet header");
    if (f[14] != 0x45 || f[23] != 17) return fail("IPv4 header");
    if (ones_sum(f, 14, 20) != 0xFFFF) return fail("IPv4 header checksum");
    if (get32(f, 26) != BOARD_IP || get32(f, 30) != c.ip) return fail("IPv4 addresses");
    size_t ip_length = get16(f, 16);
    if (get16(f, 20) != 0x4000) return fail("fragment field");
    if (get16(f, 34) != BOARD_PORT || get16(f, 36) != c.port) return fail("UDP ports");
    if (get16(f, 38) != ip_length - 20 || f.size() < 14 + ip_length) return fail("UDP length");
    uint32_t pseudo = (BOARD_IP >> 16) + (BOARD_IP & 0xFFFF) + (c.ip >> 16) + (c.ip & 0xFFFF) + 17 + ip_length - 20;
    if (get16(f, 40) == 0 || ones_sum(f, 34, ip_length - 20, pseudo) != 0xFFFF) return fail("UDP checksum");
    if (get16(f, 42) != 0x5A54 || f[44] != 1 || f[45] != 2) return fail("reply header");
    r.session = get32(f, 46);
    r.sequence = get32(f, 50);
    r.count = f[54];
    r.status = f[55];
    if (get16(f, 56) != 0) return fail("reserved field");
    if (ip_length != 44 + 8u * r.count) return fail("reply length");
    for (int i = 0; i < r.count; i++) {
        size_t at = 58 + 8 * i;
        r.op_code.push_back(f[at]);
        r.op_status.push_back(f[at + 1]);
        r.op_address.push_back(get16(f, at + 2));
        r.op_data.push_back(get32(f, at + 4));
    }
    // A check that reads past the count gets values no reply carries, and fails instead of
    // crashing the testbench.
    r.op_code.resize(64, -1);
    r.op_status.resize(64, -1);
    r.op_address.resize(64, 0xFFFFFFFFu);
    r.op_data.resize(64, 0xFFFFFFFFu);
    r.ok = true;
    return r;
}

// test steps shared by the case files and the directed tests

struct Host {
    Bench& bench;
    std::map<std::string, Client> clients;
    std::map<std::pair<std::string, std::pair<uint32_t, uint32_t>>, std::vector<Operation>> sent;

    explicit Host(Bench& b) : bench(b) {}

    void send(const std::string& name, uint32_t session, uint32_t sequence, const std::vector<Operation>& ops) {
        sent[{name, {session, sequence}}] = ops;
        bench.send_frame(udp_frame(clients[name], request_payload(session, sequence, ops)));
    }

    bool next_frame(Bytes& frame, uint64_t limit_ps = 400000000) {
        if (!bench.run_until([&] { return !bench.received.empty(); }, limit_ps)) return false;
        frame = bench.received.front();
        bench.received.pop_front();
        return true;
    }

    Reply reply(const std::string& name) {
        Bytes frame;
        if (!next_frame(frame)) {
            Reply r;
            r.problem = "no reply";
            return r;
        }
        return parse_reply(frame, clients[name]);
    }
};

static std::vector<std::string> split(const std::string& line) {
    std::vector<std::string> words;
    std::istringstream in(line);
    std::string w;
    while (in >> w) words.push_back(w);
    return words;
}

static uint32_t number(const std::string& text) { return std::stoul(text, nullptr, 0); }

// A case file is a list of host steps. Any line that cannot be parsed fails
// the case.
static void run_case(Bench& bench, const std::string& path) {
    std::ifstream in(path);
    std::string name = path.substr(path.find_last_of('/') + 1);
    check(in.good(), name + ": file opens");

    // every case starts on an idle board with an empty register file
    bench.reset_tx(10);
    bench.run_for(1000000);
    bench.registers.value.clear();
    bench.registers.writes.clear();
    Host host(bench);
    std::string line;
    int line_number = 0;
    while (std::getline(in, line)) {
        line_number++;
        if (line.empty() || line[0] == '#') continue;
        std::vector<std::string> w = split(line);
        std::string where = name + ":" + std::to_string(line_number);
        try {
            if (w[0] == "client" && w.size() == 4) {
                unsigned a, b, c, d;
                if (std::sscanf(w[2].c_str(), "%u.%u.%u.%u", &a, &b, &c, &d) != 4) throw std::runtime_error("address");
                uint32_t ip = (a << 24) | (b << 16) | (c << 8) | d;
                host.clients[w[1]] = Client{0x020000000000ull | ip, ip, (uint16_t)number(w[3])};
            } else if (w[0] == "send" && w.size() >= 5) {
                std::vector<Operation> ops;
                for (size_t i = 4; i < w.size(); i++) {
                    std::vector<std::string> parts;
                    std::stringstream ss(w[i]);
                    std::string part;
                    while (std::getline(ss, part, ':')) parts.push_back(part);
                    if (parts[0] == "w" && parts.size() == 3)
                        ops.push_back({true, (uint16_t)number(parts[1]), number(parts[2])});
                    else if (parts[0] == "r" && parts.size() == 2)
                        ops.push_back({false, (uint16_t)number(parts[1]), 0});
                    else
                        throw std::runtime_error("operation");
                }
                host.send(w[1], number(w[2]), number(w[3]), ops);
            } else if (w[0] == "expect" && w.size() >= 5) {
                Reply r = host.reply(w[1]);
                check(r.ok, where + ": reply well formed (" + r.problem + ")");
                if (!r.ok) continue;
                check(r.session == number(w[2]) && r.sequence == number(w[3]), where + ": session and sequence");
                int status = w[4] == "executed" ? 0 : w[4] == "stale" ? 1 : w[4] == "malformed" ? 2 : -1;
                if (status < 0) throw std::runtime_error("packet status");
                check(r.status == status, where + ": packet status " + std::to_string(r.status));
                size_t results = w.size() - 5;
                check(status != 0 || r.count == (int)results, where + ": operation count");
                const std::vector<Operation>& ops = host.sent[{w[1], {number(w[2]), number(w[3])}}];
                for (size_t i = 0; i < results && i < (size_t)r.count; i++) {
                    std::string expect = w[5 + i];
                    int op_status = expect.rfind("ok", 0) == 0 ? 0 : expect == "reset" ? 1
                                    : expect == "aborted" ? 2 : expect == "timeout" ? 3 : -1;
                    if (op_status < 0) throw std::runtime_error("operation status");
                    check(r.op_status[i] == op_status, where + ": operation " + std::to_string(i) + " status");
                    if (i < ops.size()) {
                        check(r.op_address[i] == ops[i].address && r.op_code[i] == (ops[i].write ? 2 : 1),
                              where + ": operation " + std::to_string(i) + " echo");
                        if (ops[i].write)
                            check(r.op_data[i] == ops[i].data, where + ": write data echo");
                    }
                    if (expect.size() > 3 && expect[2] == ':')
                        check(r.op_data[i] == number(expect.substr(3)), where + ": read data");
                }
            } else if (w[0] == "lose" && w.size() == 2) {
                Bytes frame;
                check(host.next_frame(frame), where + ": reply to lose");
            } else if (w[0] == "silence" && w.size() == 1) {
                Bytes frame;
                check(!host.next_frame(frame, 60000000), where + ": no reply");
            } else if (w[0] == "check" && w.size() == 4) {
                uint16_t address = number(w[1]);
                uint32_t value = number(w[2].substr(w[2].find('=') + 1));
                int writes = number(w[3].substr(w[3].find('=') + 1));
                check(bench.registers.value[address] == value, where + ": register value");
                check(bench.registers.writes[address] == writes, where + ": write count " +
                                                                    std::to_string(bench.registers.writes[address]));
            } else {
                throw std::runtime_error("unknown step");
            }
        } catch (const std::exception& e) {
            check(false, where + ": cannot parse (" + e.what() + ")");
        }
    }
}

// directed tests

static Client client_a{0x020000000A01ull, 0xC0A8010Au, 40000};
static Client client_b{0x020000000B02ull, 0xC0A8010Bu, 40001};

static void test_arp(Bench& bench) {
    bench.send_frame(arp_request(client_a, BOARD_IP));
    Host host(bench);
    Bytes f;
    bool got = host.next_frame(f);
    check(got, "arp: reply");
    if (!got) return;
    check(get48(f, 0) == client_a.mac && get48(f, 6) == BOARD_MAC && get16(f, 12) == 0x0806, "arp: Ethernet header");
    check(get16(f, 14) == 1 && get16(f, 16) == 0x0800 && f[18] == 6 && f[19] == 4 && get16(f, 20) == 2,
          "arp: fixed fields");
    check(get48(f, 22) == BOARD_MAC && get32(f, 28) == BOARD_IP, "arp: sender");
    check(get48(f, 32) == client_a.mac && get32(f, 38) == client_a.ip, "arp: target");

    bench.send_frame(arp_request(client_a, BOARD_IP + 1));
    check(!host.next_frame(f, 60000000), "arp: request for another address ignored");
}

static Reply transact(Bench& bench, const Client& c, uint32_t session, uint32_t sequence,
                      const std::vector<Operation>& ops) {
    bench.send_frame(udp_frame(c, request_payload(session, sequence, ops)));
    Host host(bench);
    host.clients["c"] = c;
    return host.reply("c");
}

static Reply transact_raw(Bench& bench, const Bytes& payload) {
    bench.send_frame(udp_frame(client_a, payload));
    Host host(bench);
    host.clients["c"] = client_a;
    return host.reply("c");
}

static void test_operations(Bench& bench) {
    std::vector<Operation> ops;
    for (int i = 0; i < 64; i++) ops.push_back({true, (uint16_t)(0x100 + i), 0x1000u * i + 7});
    Reply r = transact(bench, client_a, 0xA1, 1, ops);
    check(r.ok && r.status == 0 && r.count == 64, "ops: 64 writes executed");
    bool all_ok = r.ok;
    for (int i = 0; i < r.count; i++) all_ok = all_ok && r.op_status[i] == 0 && r.op_data[i] == 0x1000u * i + 7;
    check(all_ok, "ops: 64 write statuses and echoes");

    std::vector<Operation> reads;
    for (int i = 0; i < 5; i++) reads.push_back({false, (uint16_t)(0x100 + 3 * i), 0});
    reads.push_back({true, 0x200, 0xDEADBEEF});
    reads.push_back({false, 0x200, 0});
    r = transact(bench, client_a, 0xA1, 2, reads);
    all_ok = r.ok && r.count == 7;
    for (int i = 0; all_ok && i < 5; i++) all_ok = r.op_data[i] == 0x1000u * (3 * i) + 7 && r.op_status[i] == 0;
    check(all_ok, "ops: reads return written values");
    check(r.ok && r.count == 7 && r.op_data[6] == 0xDEADBEEF, "ops: read after write in one request");
}

static void test_repeat(Bench& bench) {
    Reply first = transact(bench, client_a, 0xB0, 1, {{true, 0x300, 5}, {false, 0x300, 0}});
    Reply again = transact(bench, client_a, 0xB0, 1, {{true, 0x300, 5}, {false, 0x300, 0}});
    check(first.ok && again.ok && again.status == 0 && again.count == 2 && again.op_data[1] == 5,
          "repeat: saved reply sent again");
    check(bench.registers.writes[0x300] == 1, "repeat: write applied once");
}

static void test_malformed(Bench& bench) {
    Host host(bench);
    Bytes f;
    int writes = bench.registers.writes[0x400];

    // bad body: count says 2, one operation present
    Bytes p = request_payload(0xC0, 1, {{true, 0x400, 1}});
    p[12] = 2;
    Reply r = transact_raw(bench, p);
    check(r.ok && r.status == 2 && r.count == 0 && r.session == 0xC0, "malformed: count mismatch gets status 2");

    // unknown operation code
    p = request_payload(0xC0, 2, {{true, 0x400, 1}});
    p[16] = 7;
    r = transact_raw(bench, p);
    check(r.ok && r.status == 2, "malformed: unknown code gets status 2");

    // silent drops
    p = request_payload(0xC0, 3, {{true, 0x400, 1}});
    Bytes bad_magic = p;
    bad_magic[0] = 0x00;
    bench.send_frame(udp_frame(client_a, bad_magic));
    check(!host.next_frame(f, 60000000), "malformed: bad magic dropped");

    Bytes frame = udp_frame(client_a, p);
    frame[24] ^= 0x01;
    bench.send_frame(frame);
    check(!host.next_frame(f, 60000000), "malformed: bad IPv4 checksum dropped");

    frame = udp_frame(client_a, p);
    frame[60] ^= 0x01;
    bench.send_frame(frame);
    check(!host.next_frame(f, 60000000), "malformed: bad UDP checksum dropped");

    bench.send_frame(udp_frame(client_a, p), true);
    check(!host.next_frame(f, 60000000), "malformed: bad FCS dropped");

    bench.send_frame(udp_frame(client_a, p, BOARD_PORT + 1));
    check(!host.next_frame(f, 60000000), "malformed: other port dropped");

    check(bench.registers.writes[0x400] == writes, "malformed: nothing executed");

    // the saved reply of the client is untouched
    r = transact(bench, client_a, 0xB0, 1, {{true, 0x300, 5}, {false, 0x300, 0}});
    check(r.ok && r.status == 0 && r.count == 2 && bench.registers.writes[0x300] == 1,
          "malformed: saved reply kept");
}

static void test_domain_reset(Bench& bench) {
    bench.registers.in_reset = {0x500};
    Reply r = transact(bench, client_a, 0xD0, 1, {{true, 0x500, 9}, {true, 0x501, 10}, {false, 0x500, 0}});
    check(r.ok && r.count == 3 && r.op_status[0] == 1 && r.op_status[1] == 0 && r.op_status[2] == 1,
          "domain reset: statuses per operation");
    check(bench.registers.writes[0x500] == 0 && bench.registers.writes[0x501] == 1,
          "domain reset: operation in reset not executed");
    Reply again = transact(bench, client_a, 0xD0, 1, {{true, 0x500, 9}, {true, 0x501, 10}, {false, 0x500, 0}});
    check(again.ok && again.count == 3 && again.op_status[0] == 1 && bench.registers.writes[0x501] == 1,
          "domain reset: repeat gets the same statuses");
    bench.registers.in_reset.clear();

    bench.registers.silent = {0x600};
    r = transact(bench, client_a, 0xD0, 2, {{false, 0x600, 0}, {true, 0x601, 3}});
    check(r.ok && r.count == 2 && r.op_status[0] == 3 && r.op_status[1] == 0, "timeout: status 3, then next runs");
    bench.registers.silent.clear();
}

static void test_resets(Bench& bench) {
    // register master in reset: every operation status 1, nothing sent
    bench.reset_ctrl(1000000);
    bench.run_for(2000000);
    Reply r = transact(bench, client_b, 0xE0, 1, {{true, 0x700, 1}, {false, 0x700, 0}});
    check(r.ok && r.count == 2 && r.op_status[0] == 1 && r.op_status[1] == 1, "ctrl reset: statuses 1");
    check(bench.registers.writes[0x700] == 0, "ctrl reset: nothing executed");
    bench.hold_ctrl = 1;
    bench.run_for(1000000);

    // request sent in the first cycle after the reset ends
    bench.reset_ctrl(20);
    bench.run_until([&] { return !bench.top.ctrl_rst; }, 1000000);
    r = transact(bench, client_b, 0xE0, 2, {{true, 0x700, 2}});
    check(r.ok && r.op_status[0] == 0 && bench.registers.writes[0x700] == 1, "ctrl reset: first access after");

    // ctrl reset in mid-request: the operation in flight is aborted
    bench.registers.delay = 200;
    std::vector<Operation> ops = {{true, 0x701, 1}, {true, 0x702, 2}, {true, 0x703, 3}};
    bench.send_frame(udp_frame(client_b, request_payload(0xE0, 3, ops)));
    bench.run_until([&] { return bench.top.req; }, 100000000);
    bench.reset_ctrl(30);
    Host host(bench);
    host.clients["b"] = client_b;
    r = host.reply("b");
    bench.registers.delay = 2;
    check(r.ok && r.count == 3 && r.op_status[0] == 2, "ctrl reset in flight: status 2");
    bool rest = r.ok && r.count == 3;
    for (int i = 1; rest && i < 3; i++) rest = r.op_status[i] == 0 || r.op_status[i] == 1;
    check(rest, "ctrl reset in flight: later operations run or report reset");

    // eth_tx reset: saved replies are lost, next request works at once
    bench.reset_tx(10);
    bench.run_until([&] { return !bench.top.eth_tx_rst; }, 1000000);
    r = transact(bench, client_b, 0xE0, 4, {{true, 0x704, 4}});
    check(r.ok && r.op_status[0] == 0 && bench.registers.writes[0x704] == 1, "tx reset: first request after");

    // eth_rx reset in the middle of a frame: the frame is lost, the next one
    // is answered
    bench.send_frame(udp_frame(client_b, request_payload(0xE0, 5, {{true, 0x705, 5}})));
    bench.run_for(200000);
    bench.reset_rx(5);
    bench.run_for(2000000);
    bench.line.clear();
    Bytes f;
    check(!host.next_frame(f, 60000000), "rx reset: cut frame not answered");
    r = transact(bench, client_b, 0xE0, 5, {{true, 0x705, 5}});
    check(r.ok && r.op_status[0] == 0 && bench.registers.writes[0x705] == 1, "rx reset: next request answered");

    // A frame starting in the first cycle after an eth_rx reset ends is
    // dropped, because the receive side counts as in reset for 32 more
    // cycles. Its repeat is answered.
    bench.reset_rx(20);
    bench.run_until([&] { return !bench.top.eth_rx_rst; }, 1000000);
    bench.send_frame(udp_frame(client_b, request_payload(0xE0, 8, {{true, 0x708, 8}})));
    check(!host.next_frame(f, 60000000), "rx reset: frame in the first cycle after dropped");
    r = transact(bench, client_b, 0xE0, 8, {{true, 0x708, 8}});
    check(r.ok && r.op_status[0] == 0 && bench.registers.writes[0x708] == 1, "rx reset: its repeat answered");

    // eth_tx reset with requests queued and a reply in progress. The reply
    // is cut short, so one bad frame is expected.
    check(bench.bad_frames == 0, "no frame with a bad preamble or FCS from the board");
    bench.send_frame(udp_frame(client_b, request_payload(0xE0, 9, {{true, 0x706, 6}})));
    bench.run_until([&] { return bench.top.rgmii_tx_ctl; }, 100000000);
    bench.reset_tx(10);
    bench.run_for(4000000);
    bench.received.clear();
    r = transact(bench, client_b, 0xE0, 10, {{true, 0x707, 7}});
    check(r.ok && r.op_status[0] == 0 && bench.registers.writes[0x707] == 1, "tx reset in mid-reply: recovers");
    check(bench.bad_frames <= 1, "tx reset in mid-reply: at most the cut frame is bad");
}

// receive event crossing

typedef std::vector<std::pair<uint16_t, uint32_t>> WriteLog;

// Cuts a write log into executions of whole requests. Every request writes
// its own addresses, so a run that is not exactly one request's writes, in
// order, comes from a partial or mixed frame.
static bool split_log(const WriteLog& log, const std::vector<std::vector<Operation>>& requests,
                      std::vector<int>& executions, std::string& problem) {
    std::map<uint16_t, size_t> first_address;
    for (size_t k = 0; k < requests.size(); k++)
        for (const Operation& op : requests[k])
            if (op.write) {
                first_address[op.address] = k;
                break;
            }
    executions.assign(requests.size(), 0);
    size_t at = 0;
    while (at < log.size()) {
        auto owner = first_address.find(log[at].first);
        if (owner == first_address.end()) {
            problem = "write to " + std::to_string(log[at].first) + " starts no request";
            return false;
        }
        for (const Operation& op : requests[owner->second]) {
            if (!op.write) continue;
            if (at >= log.size() || log[at].first != op.address || log[at].second != op.data) {
                problem = "request " + std::to_string(owner->second) + " executed in part";
                return false;
            }
            at++;
        }
        executions[owner->second]++;
    }
    return true;
}

// An executed reply that matches its request in every operation
static bool reply_matches(const Reply& r, uint32_t session, uint32_t sequence, const std::vector<Operation>& ops,
                          const RegisterFile& registers) {
    if (!r.ok || r.session != session || r.sequence != sequence || r.status != 0 || r.count != (int)ops.size())
        return false;
    std::map<uint16_t, uint32_t> written;
    for (size_t i = 0; i < ops.size(); i++) {
        const Operation& op = ops[i];
        if (r.op_code[i] != (op.write ? 2 : 1) || r.op_address[i] != op.address || r.op_status[i] != 0) return false;
        uint32_t expect = op.data;
        if (op.write) {
            written[op.address] = op.data;
        } else if (written.count(op.address)) {
            expect = written[op.address];
        } else {
            auto stored = registers.value.find(op.address);
            expect = stored == registers.value.end() ? 0 : stored->second;
        }
        if (r.op_data[i] != expect) return false;
    }
    return true;
}

// Writes to addresses of their own, then a read of the first one
static std::vector<Operation> burst_request(int index, int writes) {
    std::vector<Operation> ops;
    for (int i = 0; i < writes; i++)
        ops.push_back({true, (uint16_t)(0x2000 + 64 * index + i), 0xA5000000u | (uint32_t)index << 12 | i});
    ops.push_back({false, (uint16_t)(0x2000 + 64 * index), 0});
    return ops;
}

// eth_rx_clk well above eth_tx_clk, far beyond the crystal tolerance, with
// long requests back to back at the shortest inter-frame gap. Frames lost to
// a full request FIFO or event FIFO come back through the host's repeat,
// except those too long to pass the event FIFO at this rate on their own.
static void test_fast_rx(uint64_t rx_period, const std::vector<int>& sizes, int longest_recovered) {
    std::unique_ptr<Bench> fast(new Bench(rx_period, 8000));
    Bench& bench = *fast;
    bench.run_for(2000000);
    Host host(bench);
    host.clients["a"] = client_a;
    std::string name = "fast-rx-" + std::to_string(rx_period) + ": ";

    const int count = sizes.size();
    std::vector<std::vector<Operation>> requests;
    for (int k = 0; k < count; k++) requests.push_back(burst_request(k, sizes[k]));

    // burst, one host program a request, each with its own session
    for (int k = 0; k < count; k++) host.send("a", 0x7000 + k, 1, requests[k]);
    std::vector<int> replies(count, 0);
    bool well_formed = true, matching = true;
    Bytes frame;
    while (host.next_frame(frame, 200000000)) {
        Reply r = parse_reply(frame, client_a);
        int k = (int)r.session - 0x7000;
        if (!r.ok || k < 0 || k >= count) {
            well_formed = false;
            continue;
        }
        replies[k]++;
        if (!reply_matches(r, r.session, 1, requests[k], bench.registers)) matching = false;
    }
    int answered = 0;
    for (int k = 0; k < count; k++) answered += replies[k] > 0;
    std::printf("%s%d of %d back-to-back requests answered\n", name.c_str(), answered, count);
    check(well_formed, name + "every reply well formed");
    check(matching, name + "every reply matches its request");

    std::vector<int> executions;
    std::string problem;
    bool whole = split_log(bench.registers.log, requests, executions, problem);
    check(whole, name + "burst executed in whole requests" + (whole ? "" : " (" + problem + ")"));
    bool once = true;
    for (int k = 0; whole && k < count; k++) once = once && executions[k] == replies[k] && replies[k] <= 1;
    check(whole && once, name + "answered requests executed once, lost ones never");

    // the host repeats every lost request, one at a time
    std::string unrecovered;
    std::vector<bool> recovered(count, false);
    int too_long_lost = 0;
    for (int k = 0; k < count; k++) {
        if (replies[k]) continue;
        bool got = false;
        for (int attempt = 0; attempt < 3 && !got; attempt++) {
            host.send("a", 0x7000 + k, 1, requests[k]);
            Bytes repeat;
            if (!host.next_frame(repeat, 200000000)) continue;
            got = reply_matches(parse_reply(repeat, client_a), 0x7000 + k, 1, requests[k], bench.registers);
            check(got, name + "repeat of request " + std::to_string(k) + " answered correctly");
        }
        recovered[k] = got;
        if (!got && sizes[k] <= longest_recovered) unrecovered += " " + std::to_string(k);
        if (!got && sizes[k] > longest_recovered) too_long_lost++;
    }
    check(unrecovered.empty(), name + "lost requests answered on repeat (not" + unrecovered + ")");
    if (longest_recovered < *std::max_element(sizes.begin(), sizes.end()))
        check(too_long_lost > 0, name + "a long request is lost in the event FIFO on its own");
    whole = split_log(bench.registers.log, requests, executions, problem);
    once = whole;
    for (int k = 0; whole && k < count; k++) once = once && executions[k] == (replies[k] || recovered[k] ? 1 : 0);
    check(whole && once,
          name + "every request executed once at most after repeats" + (whole ? "" : " (" + problem + ")"));

    Reply r = transact(bench, client_a, 0x7100, 1, {{true, 0x2F00, 77}, {false, 0x2F00, 0}});
    check(r.ok && r.status == 0 && r.count == 2 && r.op_data[1] == 77 && bench.registers.writes[0x2F00] == 1,
          name + "normal request after the burst");
    check(bench.bad_frames == 0, name + "no bad frame from the board");
}

// Delimiter positions after an eth_rx_clk reset, cycle 1 being the first
// rising edge that samples the reset low. The Resets table drops a frame
// whose delimiter arrives in the 54 cycles after the reset. 32 of them are
// eth_tx_clk cycles, which count here as whole eth_rx_clk cycles rounded
// down, the nominal clocks' 1 ps difference being taken as none.
static void test_rx_reset_window(Bench& bench) {
    const int window = 22 + (int)(32 * (bench.tx_period + 1) / bench.rx_period);
    Host host(bench);
    host.clients["a"] = client_a;
    uint32_t sequence = 0;
    std::string placement, broken;

    // 0 dropped and not executed, 1 answered and executed once, -1 anything else
    auto attempt = [&](int cycle) {
        sequence++;
        uint16_t address = 0x3000 + sequence;
        std::vector<Operation> ops = {{true, address, sequence}, {false, address, 0}};
        size_t logged = bench.registers.log.size();
        const int hold = 20;
        bench.reset_rx(hold);
        bench.send_frame_at(udp_frame(client_a, request_payload(0xF1, sequence, ops)), hold + cycle - 1);
        Bytes frame;
        bool got = host.next_frame(frame, 60000000);
        bench.run_for(20000000);
        if (bench.sfd_cycle - bench.rx_release + 1 != (uint64_t)cycle) placement += " " + std::to_string(cycle);
        WriteLog writes(bench.registers.log.begin() + logged, bench.registers.log.end());
        int outcome = -1;
        if (!got && writes.empty())
            outcome = 0;
        else if (got && bench.received.empty() && writes.size() == 1 && writes[0].first == address &&
                 writes[0].second == sequence &&
                 reply_matches(parse_reply(frame, client_a), 0xF1, sequence, ops, bench.registers))
            outcome = 1;
        if (outcome < 0) {
            Reply r = got ? parse_reply(frame, client_a) : Reply();
            std::string reply = !got ? "no reply" : r.ok ? "wrong reply" : "reply with bad " + r.problem;
            broken += " " + std::to_string(cycle) + " (" + reply + ", " + std::to_string(writes.size()) + " writes)";
        }
        bench.received.clear();
        return outcome;
    };

    int first_answered = 0;
    bool single_boundary = true;
    std::string inside_answered;
    for (int cycle = 1; cycle <= 110; cycle++) {
        int outcome = attempt(cycle);
        if (outcome == 1 && cycle <= window) inside_answered += " " + std::to_string(cycle);
        if (outcome == 1 && !first_answered) first_answered = cycle;
        if (outcome != 1 && first_answered) single_boundary = false;
    }
    check(placement.empty(), "rx-window: delimiter placed as asked (off at" + placement + ")");
    check(broken.empty(), "rx-window-partial: no frame executed in part or answered wrongly (at" + broken + ")");
    check(inside_answered.empty(), "rx-window-length: delimiter in cycles 1 to " + std::to_string(window) + " dropped (answered at" +
                                       inside_answered + ")");
    check(single_boundary, "rx-window: every frame after the first answered one answered");
    check(attempt(2 * window) == 1, "rx-window: delimiter at cycle " + std::to_string(2 * window) + " answered");
    if (first_answered)
        std::printf("rx-window: first answered delimiter at cycle %d after the reset\n", first_answered);
}

// Requests on the pins around the end of an eth_tx_clk reset. Offset 0 puts
// the delimiter on the first rising rx edge after the release. A record
// committed while the reader is in reset may be skipped, but a frame whose
// last byte arrives after the release must be answered.
static void test_tx_reset_first_cycle(Bench& bench) {
    Host host(bench);
    host.clients["a"] = client_a;
    uint32_t sequence = 0;
    std::string late_lost, broken, placement;
    int early_answered = 0;

    for (int offset = -150; offset <= 40; offset++) {
        sequence++;
        uint16_t address = 0x3800 + 4 * sequence;
        std::vector<Operation> ops = {{true, address, sequence},
                                      {true, (uint16_t)(address + 1), ~sequence},
                                      {true, (uint16_t)(address + 2), sequence << 8},
                                      {false, (uint16_t)(address + 1), 0}};
        Bytes request = udp_frame(client_a, request_payload(0xF2, sequence, ops));
        size_t logged = bench.registers.log.size();

        const int hold = 200;
        bench.reset_tx(hold);
        uint64_t release = bench.tx_rising_time(hold);
        uint64_t first = bench.rx_edges_until_after(release);
        uint64_t arrival = bench.rx_rising_time(first + offset);
        bench.send_frame_at(request, first + offset);
        Bytes frame;
        bool got = host.next_frame(frame, 100000000);
        bench.run_for(20000000);
        if (bench.tx_release_time != release || bench.sfd_time != arrival)
            placement += " " + std::to_string(offset);

        WriteLog writes(bench.registers.log.begin() + logged, bench.registers.log.end());
        WriteLog expected;
        for (const Operation& op : ops)
            if (op.write) expected.push_back({op.address, op.data});
        bool whole = got ? bench.received.empty() && writes == expected &&
                               reply_matches(parse_reply(frame, client_a), 0xF2, sequence, ops, bench.registers)
                         : writes.empty();
        bench.received.clear();
        if (!whole) broken += " " + std::to_string(offset);

        // the last FCS byte is sampled this many edges after the delimiter
        int last_byte = offset + (int)request.size() + 4;
        if (!got && last_byte >= 0) late_lost += " " + std::to_string(offset);
        if (got && offset < 0) early_answered++;
        if (offset == 0) check(got && whole, "tx-release: request in the first rx cycle after answered");
    }
    check(placement.empty(), "tx-release: delimiter placed as asked (off at" + placement + ")");
    check(broken.empty(), "tx-release: every request answered in full or not executed (not at" + broken + ")");
    check(late_lost.empty(), "tx-release: every frame ending after the release answered (lost at" + late_lost + ")");
    std::printf("tx-release: %d of 150 frames starting before the release answered\n", early_answered);
    Reply r = transact(bench, client_a, 0xF2, sequence + 1, {{true, 0x37FF, 5}});
    check(r.ok && r.status == 0 && bench.registers.writes[0x37FF] == 1, "tx-release: normal request afterwards");
}

// check codes, sweep and saved replies

static const int FIFO_RAM = ram_index("dut.u_core.u_frame_fifo.storage");
static const int REPLY_RAM = ram_index("dut.u_core.u_engine.reply_storage");
static const int HEADER_RAM = ram_index("dut.u_core.u_engine.header_storage");

// Writes to their own addresses, sent with a zero UDP checksum
static Reply transact_unchecked(Bench& bench, const Client& c, uint32_t session, uint32_t sequence,
                                const std::vector<Operation>& ops) {
    bench.send_frame(udp_frame(c, request_payload(session, sequence, ops), BOARD_PORT, false));
    Host host(bench);
    host.clients["c"] = c;
    return host.reply("c");
}

// A table load of 64 writes with a zero UDP checksum. One upset in the receive event
// register flips an address bit of operation 1 on its way to the event FIFO.
// Operations 1 to 63 must be refused and nothing but operation 0 written.
static void test_zero_checksum_upset(Bench& bench) {
    std::vector<Operation> ops;
    for (int i = 0; i < 64; i++) ops.push_back({true, (uint16_t)(0x4100 + i), 0x77000000u + i});
    const int code = target_index("dut.u_core.event_code");
    const int payload = target_index("dut.u_core.event_payload");
    int written = -1;
    bool flipped = false;

    // stored words of a request: 22 of the header, then 7 an operation, op 1's address low at 30
    bench.on_rx_edge = [&] {
        uint64_t event = bench.get(code);
        if (event == 3) written = 0;
        if (event == 1 && written >= 0 && ++written == 31 && !flipped) {
            bench.flip(payload, 0);
            flipped = true;
        }
    };
    size_t logged = bench.registers.log.size();
    Reply r = transact_unchecked(bench, client_a, 0x5E55, 1, ops);
    bench.on_rx_edge = nullptr;
    check(flipped, "zero-checksum: upset placed on operation 1's address");
    bool refused = r.ok && r.status == 0 && r.count == 64 && r.op_status[0] == 0;
    for (int i = 1; refused && i < 64; i++) refused = r.op_status[i] == 4;
    check(refused, "zero-checksum: operation 1 and every later one refused");
    WriteLog writes(bench.registers.log.begin() + logged, bench.registers.log.end());
    check(writes.size() == 1 && writes[0].first == 0x4100, "zero-checksum: only operation 0 written");

    Reply again = transact_unchecked(bench, client_a, 0x5E55, 2, ops);
    bool all = again.ok && again.count == 64;
    for (int i = 0; all && i < 64; i++) all = again.op_status[i] == 0;
    check(all && bench.registers.writes[0x4101] == 1, "zero-checksum: the load sent again is executed");
}

// The model's counterexample: the sweep reads the first word beyond the two it skips ahead of
// the writer, the word has an upset, and the writer stores a byte there before the corrected
// old one would land. The sweep is aimed three words ahead, because its check comes a cycle
// after the aim. The write-back must be dropped and the request executed as sent.
static void test_sweep_race(Bench& bench) {
    const int pointer = target_index("dut.u_core.u_frame_fifo.write_pointer");
    const int base = target_index("dut.u_core.u_frame_fifo.base");
    const int dirty = target_index("dut.u_core.u_frame_fifo.sweep_dirty");
    const int pending = target_index("dut.u_core.u_frame_fifo.sweep_pending");
    int word = -1;
    bool dropped = false, reported = false;

    bench.on_tx_edge = [&] {
        uint64_t at = bench.get(pointer);
        if (word < 0 && ((at - bench.get(base)) & 0x7FF) == 40) {
            word = (at + 3) & 0x3FF;
            bench.ram_flip(FIFO_RAM, word, 5);
            bench.set("dut.u_core.u_frame_fifo.sweep_next", word);
            bench.set("dut.u_core.u_frame_fifo.sweep_prescale", 254);
        }
        if (word >= 0 && (bench.get(pending) & 8) && bench.get(dirty)) dropped = true;
        if (bench.top.ecc_corrected && !bench.top.ecc_ram && bench.top.ecc_address == word) reported = true;
    };
    std::vector<Operation> ops;
    for (int i = 0; i < 8; i++) ops.push_back({true, (uint16_t)(0x4200 + i), 0x5A000000u + 0x1111u * i});
    ops.push_back({false, 0x4203, 0});
    Reply r = transact_unchecked(bench, client_a, 0x5E55, 3, ops);
    bench.on_tx_edge = nullptr;
    check(word >= 0 && reported, "sweep-race: the sweep read and corrected the word ahead of the writer");
    check(dropped, "sweep-race: the writer wrote before the write-back, which was dropped");
    check(reply_matches(r, 0x5E55, 3, ops, bench.registers), "sweep-race: request executed as sent");
}

// The same with the sweep aimed at the word under the write pointer in the cycle in which the
// writer takes it for the last word of the record, or at the word after it one word earlier,
// so that the writer takes that one in the cycle of the read. The sweep is aimed a cycle before
// its window check, which comes a cycle before the read. The writer's event register shows
// whether the writer moves before the check, and the event FIFO a write due in the cycle of
// the check. No write follows the last word for 4 cycles, so only the skip rule keeps the old
// word from landing. The sweep must skip it, and the engine corrects it on its own read.
static void test_sweep_at_pointer(Bench& bench, int ahead) {
    const std::string name = ahead ? "sweep-pointer-next: " : "sweep-pointer: ";
    const int pointer = target_index("dut.u_core.u_frame_fifo.write_pointer");
    const int base = target_index("dut.u_core.u_frame_fifo.base");
    const int address = target_index("dut.u_core.u_frame_fifo.sweep_address");
    const int pending = target_index("dut.u_core.u_frame_fifo.sweep_pending");
    const int event_read = target_index("dut.u_core.u_event_fifo.read_pointer");
    const int event_written = target_index("dut.u_core.u_event_fifo.write_pointer_seen");
    const int write_due = target_index("dut.u_core.tx_frame_write");
    std::vector<Operation> ops;
    for (int i = 0; i < 8; i++) ops.push_back({true, (uint16_t)(0x4280 + i), 0x6B000000u + 0x1011u * i + ahead});
    ops.push_back({false, 0x4284, 0});
    const uint64_t last = 23 + 7 * ops.size() - 1;
    int word = -1;
    bool swept = false;

    bench.on_tx_edge = [&] {
        uint64_t at = bench.get(pointer) + bench.get(write_due);
        if (word < 0 && ((at - bench.get(base)) & 0x7FF) == last - ahead
            && bench.get(event_read) != bench.get(event_written)) {
            word = (at + ahead) & 0x3FF;
            bench.ram_flip(FIFO_RAM, word, 6);
            bench.set("dut.u_core.u_frame_fifo.sweep_next", word);
            bench.set("dut.u_core.u_frame_fifo.sweep_prescale", 254);
        }
        if (word >= 0 && bench.get(pending) && (int)bench.get(address) == word) swept = true;
    };
    Reply r = transact_unchecked(bench, client_a, 0x5E55, 4 + ahead, ops);
    bench.on_tx_edge = nullptr;
    check(word >= 0 && !swept, name + "the word " + (ahead ? "after" : "under") + " the write pointer is not swept");
    check(reply_matches(r, 0x5E55, 4 + ahead, ops, bench.registers), name + "request executed as sent");
}

// A long table load under the sweep: 480 requests of eight writes, one after another, with an
// upset in each of the 256 words ahead of the writer before every request. Once in every
// request the sweep is also aimed one to three words ahead of the writer, at a place in the
// frame that moves from request to request. Every request must be executed once and every
// word read back.
static void test_table_load_sweep(Bench& bench) {
    const int pointer = target_index("dut.u_core.u_frame_fifo.write_pointer");
    const int base = target_index("dut.u_core.u_frame_fifo.base");
    const int dirty = target_index("dut.u_core.u_frame_fifo.sweep_dirty");
    const int pending = target_index("dut.u_core.u_frame_fifo.sweep_pending");
    const int requests = 480;
    int repaired = 0, dropped = 0, answered = 0, k = 0;
    bool last_pending = false, aimed = false;
    bench.on_tx_edge = [&] {
        bool due = bench.get(pending) & 8;
        if (due && !last_pending && bench.get(dirty)) dropped++;
        last_pending = due;
        if (bench.top.ecc_corrected && !bench.top.ecc_ram) repaired++;
        uint64_t at = bench.get(pointer);
        if (!aimed && ((at - bench.get(base)) & 0x7FF) == (uint64_t)(10 + k % 60)) {
            bench.set("dut.u_core.u_frame_fifo.sweep_next", (at + 1 + k % 3) & 0x3FF);
            bench.set("dut.u_core.u_frame_fifo.sweep_prescale", 254);
            aimed = true;
        }
    };
    size_t logged = bench.registers.log.size();
    for (k = 0; k < requests; k++) {
        aimed = false;
        uint64_t at = bench.get(pointer);
        for (int ahead = 1; ahead <= 256; ahead++) bench.ram_flip(FIFO_RAM, (at + ahead) & 0x3FF, (k + ahead) % 12);
        std::vector<Operation> ops;
        for (int i = 0; i < 8; i++)
            ops.push_back({true, (uint16_t)(0x8000 + 8 * k + i), 0x7AB00000u ^ (uint32_t)(k * 977 + i * 131)});
        Reply r = transact_unchecked(bench, client_b, 0x7AB1E, k + 1, ops);
        answered += reply_matches(r, 0x7AB1E, k + 1, ops, bench.registers);
    }
    bench.on_tx_edge = nullptr;
    WriteLog writes(bench.registers.log.begin() + logged, bench.registers.log.end());
    check(answered == requests, "table-load: every request answered correctly (" + std::to_string(answered) + ")");
    check(writes.size() == 8u * requests, "table-load: every write made once");
    bool same = true;
    for (int k = 0; k < requests / 8; k++) {
        std::vector<Operation> reads;
        for (int i = 0; i < 64; i++) reads.push_back({false, (uint16_t)(0x8000 + 64 * k + i), 0});
        Reply r = transact_unchecked(bench, client_b, 0x7AB1E, requests + k + 1, reads);
        for (int i = 0; i < 64; i++) {
            int n = 64 * k + i;
            uint32_t expect = 0x7AB00000u ^ (uint32_t)((n / 8) * 977 + (n % 8) * 131);
            same = same && r.ok && r.count == 64 && r.op_status[i] == 0 && r.op_data[i] == expect;
        }
    }
    check(same, "table-load: every word read back");
    std::printf("table-load: %d sweep repairs reported, %d write-backs dropped\n", repaired, dropped);
    check(repaired > 0 && dropped > 0, "table-load: the sweep repaired words and dropped write-backs");
}

// An eth_tx_clk reset in the middle of a request. The saved replies survive it, and the
// interrupted request's repeat is answered as interrupted without running anything again.
static void test_tx_reset_interrupted(Bench& bench) {
    std::vector<Operation> ops;
    for (int i = 0; i < 6; i++) ops.push_back({true, (uint16_t)(0x4300 + i), 0x31u + i});
    size_t logged = bench.registers.log.size();
    bench.registers.delay = 60;
    bench.send_frame(udp_frame(client_b, request_payload(0xE1, 1, ops)));
    bench.run_until([&] { return bench.registers.log.size() >= logged + 2; }, 100000000);
    bench.reset_tx(10);
    Host host(bench);
    host.clients["b"] = client_b;
    Bytes f;
    check(!host.next_frame(f, 60000000), "tx-interrupted: no reply to the cut request");
    bench.registers.delay = 2;
    size_t before = bench.registers.log.size();
    check(before > logged && before < logged + ops.size(), "tx-interrupted: reset landed between writes");
    Reply r = transact(bench, client_b, 0xE1, 1, ops);
    check(r.ok && r.status == 3 && r.count == 0, "tx-interrupted: repeat answered as interrupted");
    check(bench.registers.log.size() == before, "tx-interrupted: nothing run again");
    r = transact(bench, client_b, 0xE1, 2, ops);
    check(reply_matches(r, 0xE1, 2, ops, bench.registers), "tx-interrupted: next sequence executed");
    r = transact(bench, client_b, 0xE0, 1, {{true, 0x704, 4}});
    check(r.ok && r.status == 1, "tx-interrupted: older session of the client is closed");
}

// Five hosts. While four hold their slots, the fifth is answered busy; once a slot's hold
// time has run out the fifth is served. A held client's repeat still gets its saved reply.
static void test_fifth_host(Bench& bench) {
    std::vector<Client> hosts;
    for (int h = 0; h < 5; h++)
        hosts.push_back({0x020000000C00ull + h, 0xC0A80115u + h, (uint16_t)(41000 + h)});
    // earlier tests' clients hold slots for one hold time, 127 ticks of 4096 cycles here
    const uint64_t hold_ps = 4300000000ull;
    bench.run_for(hold_ps);
    for (int h = 0; h < 4; h++) {
        Reply r = transact(bench, hosts[h], 0xF5, 1, {{true, (uint16_t)(0x4400 + h), 1u + h}});
        check(r.ok && r.status == 0, "fifth-host: host " + std::to_string(h) + " served");
    }
    size_t logged = bench.registers.log.size();
    Reply r = transact(bench, hosts[4], 0xF5, 1, {{true, 0x4404, 5}});
    check(r.ok && r.status == 4 && r.count == 0, "fifth-host: busy while four hosts hold slots");
    check(bench.registers.log.size() == logged, "fifth-host: nothing run while busy");
    r = transact(bench, hosts[0], 0xF5, 1, {{true, 0x4400, 1}});
    check(r.ok && r.status == 0 && bench.registers.writes[0x4400] == 1, "fifth-host: held client's repeat answered");

    bench.run_for(hold_ps);
    r = transact(bench, hosts[4], 0xF5, 1, {{true, 0x4404, 5}});
    check(r.ok && r.status == 0 && bench.registers.writes[0x4404] == 1, "fifth-host: served after a hold time");
}

// A repeat whose lookup reads its saved sequence wrong would be executed again. One copy of the
// check behind the header RAM is upset while the slot's last sequence byte sits in it, which the
// vote must mask. The same upset in all three copies stands for an unprotected read, and the
// repeat must then be seen to run again, which shows that the test can tell.
struct LookupUpset {
    bool flipped = false;
    int writes = 0;
    Reply reply;
};

static LookupUpset lookup_upset(int copies) {
    std::unique_ptr<Bench> fresh(new Bench);
    Bench& bench = *fresh;
    bench.run_for(2000000);
    const std::vector<Operation> ops = {{true, 0x1200, 0x600D}};
    transact(bench, client_a, 0x5EC, 1, ops);

    // The lookup reads the client's address at offsets 0 to 3 and the last sequence byte at 17.
    auto data_name = [](int copy) {
        return "dut.u_core.u_engine.u_header_check.g_copy[" + std::to_string(copy) + "].u_copy.u_check.data";
    };
    LookupUpset result;
    uint32_t window = 0;
    int countdown = -1;
    bench.on_tx_edge = [&] {
        uint32_t data = bench.get(data_name(0)) & 0xFF;
        if (countdown > 0 && --countdown == 0 && !result.flipped) {
            for (int copy = 0; copy < copies; copy++) bench.flip(target_index(data_name(copy)), 0);
            result.flipped = true;
        }
        window = (window << 8) | data;
        if (countdown < 0 && window == client_a.ip) countdown = 14;
    };
    result.reply = transact(bench, client_a, 0x5EC, 1, ops);
    bench.on_tx_edge = nullptr;
    result.writes = bench.registers.writes[0x1200];
    return result;
}

static void test_lookup_upset() {
    LookupUpset one = lookup_upset(1);
    check(one.flipped && one.writes == 1 && one.reply.ok && one.reply.status == 0 && one.reply.count == 1,
          "lookup-upset: one copy upset under the saved sequence, repeat answered from the saved reply");
    LookupUpset every = lookup_upset(3);
    check(every.flipped && every.writes == 2,
          "lookup-upset: the same upset in every copy runs the repeat again");
}

// fault injection

// One upset in one flip-flop bit or RAM word while a request with a zero UDP checksum passes
// through the unit, at one of eight points of its life. The host drops any reply that fails
// its FCS, IPv4 or UDP checksum, or that does not match its request, and repeats the request
// up to three times. No write may be made that was not asked for or made twice, every reply
// that the host takes must be right, and the board must answer the next request correctly.
struct FaultRun {
    int trials = 0, masked = 0, detected = 0, failed = 0;
    std::vector<std::string> failures;
};

static const std::vector<Operation> FAULT_OPS = {
    {true, 0x1100, 0xA1B2C3D4}, {true, 0x1101, 0x0F1E2D3C}, {false, 0x1100, 0},
    {true, 0x1102, 0x55AA33CC}, {false, 0x1101, 0}, {true, 0x1103, 0x12345678}};
static const int FAULT_PHASES = 8;
static uint64_t fault_span = 0;

enum FaultKind { FLIP_FLOP, FIFO_WORD, REPLY_WORD };

// outcome: 0 as without the upset, 1 caught (a reply dropped, refused or in doubt), -1 failed
static int fault_trial(FaultKind kind, int target, int bit, int phase, std::string& problem) {
    std::unique_ptr<Bench> fresh(new Bench);
    Bench& bench = *fresh;
    bench.run_for(2000000);
    const Client& c = client_a;
    const uint32_t session = 0xFA17;
    Bytes request = udp_frame(c, request_payload(session, 1, FAULT_OPS), BOARD_PORT, false);
    bench.send_frame(request);
    uint64_t start = bench.now;
    if (kind != FLIP_FLOP || target >= 0) {
        uint64_t at = start + fault_span * (2 * phase + 1) / (2 * FAULT_PHASES);
        bench.run_until([&] { return bench.now >= at; }, fault_span + 1000000);
        if (kind == FLIP_FLOP) bench.flip(target, bit);
        if (kind == FIFO_WORD) bench.ram_flip(FIFO_RAM, target, bit);
        if (kind == REPLY_WORD && target < 2048) bench.ram_flip(REPLY_RAM, target, bit);
        if (kind == REPLY_WORD && target >= 2048) bench.ram_flip(HEADER_RAM, target - 2048, bit);
    }

    Host host(bench);
    host.clients["c"] = c;
    int dropped = bench.bad_frames;
    auto ask = [&](uint32_t sequence, const std::vector<Operation>& ops, const Bytes& frame, Reply& answer) {
        for (int attempt = 0; attempt < 4; attempt++) {
            if (attempt > 0) bench.send_frame(frame);
            Bytes f;
            while (host.next_frame(f, 40000000)) {
                Reply r = parse_reply(f, c);
                if (r.ok && r.session == session && r.sequence == sequence) {
                    answer = r;
                    return true;
                }
                dropped++;
            }
            dropped++;
        }
        return false;
    };

    Reply r;
    bool got = ask(1, FAULT_OPS, request, r);
    if (start == 0 || fault_span == 0) fault_span = bench.now - start;

    // writes: each asked for, none twice
    std::map<std::pair<uint16_t, uint32_t>, int> made;
    for (auto& entry : bench.registers.log) made[entry]++;
    for (auto& entry : made) {
        bool asked = false;
        for (const Operation& op : FAULT_OPS) asked = asked || (op.write && op.address == entry.first.first
                                                                && op.data == entry.first.second);
        if (!asked) problem = "unrequested write to " + std::to_string(entry.first.first);
        else if (entry.second > 1) problem = "write to " + std::to_string(entry.first.first) + " made twice";
    }
    if (!problem.empty()) return -1;
    if (!got) {
        problem = "no reply in four tries";
        return -1;
    }

    // the reply the host took
    bool doubt = false;
    if (r.status == 0) {
        if (r.count != (int)FAULT_OPS.size()) problem = "executed reply with a wrong count";
        std::map<uint16_t, uint32_t> value;
        for (int i = 0; problem.empty() && i < r.count; i++) {
            const Operation& op = FAULT_OPS[i];
            int status = r.op_status[i];
            bool done = made.count({op.address, op.data}) > 0;
            if (status == 0) {
                if (r.op_code[i] != (op.write ? 2 : 1) || r.op_address[i] != op.address)
                    problem = "operation " + std::to_string(i) + " ok with a wrong echo";
                else if (op.write && (!done || r.op_data[i] != op.data))
                    problem = "write " + std::to_string(i) + " confirmed but not made as sent";
                else if (!op.write && r.op_data[i] != (value.count(op.address) ? value[op.address] : 0))
                    problem = "read " + std::to_string(i) + " returned a wrong value";
                if (op.write) value[op.address] = op.data;
            } else if (status == 1 || status == 4) {
                if (op.write && done) problem = "write " + std::to_string(i) + " reported not done but made";
                doubt = true;
            } else if (status == 2 || status == 3) {
                if (op.write && done) value[op.address] = op.data;
                doubt = true;
            } else {
                problem = "operation status " + std::to_string(status);
            }
        }
    } else if (r.status == 3) {
        doubt = true;
    } else if (r.status == 1 || r.status == 2 || r.status == 4) {
        if (!made.empty()) problem = "packet status " + std::to_string(r.status) + " after writes were made";
        doubt = true;
    } else {
        problem = "packet status " + std::to_string(r.status);
    }
    if (!problem.empty()) return -1;

    // the board afterwards
    std::vector<Operation> next_ops = {{true, 0x1104, 0xCAFE0001}, {false, 0x1104, 0}};
    Bytes next = udp_frame(c, request_payload(session, 2, next_ops), BOARD_PORT, false);
    bench.send_frame(next);
    Reply n;
    if (!ask(2, next_ops, next, n) || n.status != 0 || n.count != 2 || n.op_status[0] != 0 ||
        n.op_status[1] != 0 || n.op_data[1] != 0xCAFE0001 || bench.registers.writes[0x1104] != 1) {
        problem = "next request not answered correctly";
        return -1;
    }

    // Both saved headers were written and read back by now: the next request's repeat must come
    // from its saved reply, and the first request is stale.
    Reply again;
    bench.send_frame(next);
    if (!ask(2, next_ops, next, again) || again.status != 0 || again.count != 2 || again.op_data[1] != 0xCAFE0001 ||
        bench.registers.writes[0x1104] != 1) {
        problem = "repeat of the next request not answered from its saved reply";
        return -1;
    }
    size_t writes_made = bench.registers.log.size();
    Reply stale;
    bench.send_frame(request);
    if (!ask(1, FAULT_OPS, request, stale) || stale.status != 1 || bench.registers.log.size() != writes_made) {
        problem = "first request not answered stale";
        return -1;
    }
    return dropped > 0 || doubt || bench.bad_frames > 0 ? 1 : 0;
}

static void fault_record(FaultRun& run, int outcome, const std::string& what, const std::string& problem) {
    run.trials++;
    if (outcome == 0) run.masked++;
    if (outcome > 0) run.detected++;
    if (outcome < 0) {
        run.failed++;
        run.failures.push_back(what + ": " + problem);
        std::printf("FAULT %s: %s\n", what.c_str(), problem.c_str());
    }
}

// Every bit of the flip-flop targets first to last in steps of stride, each at the phase that
// its bit number picks, or at every phase; and the RAM words.
static FaultRun fault_campaign(int first, int last, int stride, bool every_phase, int fifo_words,
                               int reply_words) {
    FaultRun run;
    std::string problem;
    if (fault_trial(FLIP_FLOP, -1, 0, 0, problem) != 0) {
        std::printf("FAULT reference run: %s\n", problem.c_str());
        run.failed++;
        return run;
    }
    int counter = 0;
    for (int target = first; target <= last && target < FAULT_TARGETS; target++) {
        for (int bit = 0; bit < fault_targets[target].width; bit++) {
            if (counter++ % stride != 0) continue;
            for (int phase = 0; phase < FAULT_PHASES; phase++) {
                if (!every_phase && phase != (counter / stride + bit) % FAULT_PHASES) continue;
                problem.clear();
                int outcome = fault_trial(FLIP_FLOP, target, bit, phase, problem);
                fault_record(run, outcome, std::string(fault_targets[target].name) + "[" + std::to_string(bit) +
                                               "] phase " + std::to_string(phase), problem);
            }
        }
    }
    for (int word = 0; word < fifo_words; word++) {
        problem.clear();
        int index = word * 1024 / fifo_words;
        int outcome = fault_trial(FIFO_WORD, index, word % 18, word % FAULT_PHASES, problem);
        fault_record(run, outcome, "request FIFO word " + std::to_string(index), problem);
    }
    // the 48 entry words of the request, then the 22 header words of each bank of its slot,
    // numbered from 2048 as the sweep counts them
    for (int word = 0; word < reply_words; word++) {
        problem.clear();
        int used = word % (48 + 2 * 22);
        int index = used < 48 ? used : 2048 + (used - 48) / 22 * 32 + (used - 48) % 22;
        int outcome = fault_trial(REPLY_WORD, index, word % 18, word % FAULT_PHASES, problem);
        fault_record(run, outcome, "reply RAM word " + std::to_string(index), problem);
    }
    return run;
}

// +faults=FIRST,LAST,STRIDE[,all] runs only fault injection, over flip-flop targets FIRST to
// LAST, every STRIDE-th bit, at one phase a bit or at all of them, and over the RAM words
// that +fifo_words=N and +reply_words=N ask for.
static int run_faults(const std::string& setting) {
    int first = 0, last = 0, stride = 1;
    char every[8] = "";
    if (std::sscanf(setting.c_str(), "+faults=%d,%d,%d,%7s", &first, &last, &stride, every) < 3 || stride < 1) {
        std::printf("FAIL cannot parse %s\n", setting.c_str());
        return 1;
    }
    int fifo_words = 0, reply_words = 0;
    std::string fifo = Verilated::commandArgsPlusMatch("fifo_words=");
    std::string reply = Verilated::commandArgsPlusMatch("reply_words=");
    if (!fifo.empty()) fifo_words = std::stoi(fifo.substr(12));
    if (!reply.empty()) reply_words = std::stoi(reply.substr(13));
    FaultRun run = fault_campaign(first, last, stride, std::string(every) == "all", fifo_words, reply_words);
    int bits = 0;
    for (int target = first; target <= last && target < FAULT_TARGETS; target++) bits += fault_targets[target].width;
    std::printf("faults: targets %d to %d, %d bits, %d trials, %d as without the upset, %d caught, %d failed\n",
                first, last, bits, run.trials, run.masked, run.detected, run.failed);
    return run.failed == 0 && run.trials > 0 ? 0 : 1;
}

// The two reset-window sweeps alone, with other clock periods and first edges
// (+rx_period_ps, +tx_period_ps, +rx_start_ps, +tx_start_ps, +ctrl_start_ps).
static int reset_sweep() {
    auto value = [](const char* name, uint64_t fallback) {
        std::string match = Verilated::commandArgsPlusMatch(name);
        size_t equals = match.find('=');
        return equals == std::string::npos ? fallback : std::stoull(match.substr(equals + 1));
    };
    Bench bench(value("rx_period_ps=", 8000), value("tx_period_ps=", 7999));
    bench.next_rx = value("rx_start_ps=", bench.next_rx);
    bench.next_tx = value("tx_start_ps=", bench.next_tx);
    bench.next_tx90 = bench.next_tx + bench.tx_period / 4;
    bench.next_ctrl = value("ctrl_start_ps=", bench.next_ctrl);
    std::printf("reset sweep: eth_rx_clk %llu ps from %llu, eth_tx_clk %llu ps from %llu, ctrl_clk from %llu\n",
                (unsigned long long)bench.rx_period, (unsigned long long)bench.next_rx,
                (unsigned long long)bench.tx_period, (unsigned long long)bench.next_tx,
                (unsigned long long)bench.next_ctrl);
    bench.run_for(2000000);
    test_arp(bench);
    test_rx_reset_window(bench);
    test_tx_reset_first_cycle(bench);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::string faults = Verilated::commandArgsPlusMatch("faults=");
    if (!faults.empty()) return run_faults(faults);
    if (std::string(Verilated::commandArgsPlusMatch("reset_sweep")) == "+reset_sweep") return reset_sweep();
    Bench bench;
    if (std::string(Verilated::commandArgsPlusMatch("trace")) == "+trace") {
        Verilated::traceEverOn(true);
        bench.trace = new VerilatedVcdC;
        bench.top.trace(bench.trace, 99);
        bench.trace->open("regbus.vcd");
    }
    bench.run_for(2000000);

    test_arp(bench);
    // Saved replies outlive an eth_tx_clk reset, so every case gets a board of its own.
    for (int i = 1; i < argc; i++)
        if (argv[i][0] != '+') {
            std::unique_ptr<Bench> fresh(new Bench);
            fresh->run_for(2000000);
            run_case(*fresh, argv[i]);
        }
    test_operations(bench);
    test_repeat(bench);
    test_malformed(bench);
    test_domain_reset(bench);
    test_resets(bench);
    test_rx_reset_window(bench);
    test_tx_reset_first_cycle(bench);
    test_zero_checksum_upset(bench);
    test_sweep_race(bench);
    test_sweep_at_pointer(bench, 0);
    test_sweep_at_pointer(bench, 1);
    test_tx_reset_interrupted(bench);
    test_fifth_host(bench);
    test_lookup_upset();
    test_table_load_sweep(bench);

    // At 6800 ps requests of 31 writes were seen to pass the event FIFO on
    // their own and 47 were not, so only the short ones must come back.
    test_fast_rx(7600, {63, 40, 63, 24, 63, 63, 32, 63, 16, 63, 48, 63}, 63);
    test_fast_rx(6800, {63, 15, 47, 8, 63, 31, 15, 63, 4, 47, 15, 63}, 15);

    // a sample of the fault injection, every 61st flip-flop bit and a few RAM words
    FaultRun sample = fault_campaign(0, FAULT_TARGETS - 1, 61, false, 16, 8);
    std::printf("fault-sample: %d trials, %d as without the upset, %d caught\n", sample.trials, sample.masked,
                sample.detected);
    check(sample.trials > 100 && sample.failed == 0, "fault-sample: no unrequested write or undetected wrong reply");

    if (bench.trace) bench.trace->close();
#if VM_COVERAGE
    // named by +verilator+coverage+file+, which make coverage passes
    Verilated::threadContextp()->coveragep()->write();
#endif
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
